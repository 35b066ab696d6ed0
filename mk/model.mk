# Code tables, reference model and test vectors

MODEL_BUILD := build/model
MODEL_CASES := configs.hex sustained.hex sustained.info mixed.hex mixed.info failing.hex failing.info \
  extra_configs.hex extra.hex extra.info

.PHONY: code cases model-check

# regenerate and compare with the committed files
code:
	mkdir -p $(MODEL_BUILD)/code
	python3 model/gen_code.py --package $(MODEL_BUILD)/code/ldpc_code_pkg.sv --table $(MODEL_BUILD)/code/code_table.txt
	diff -u rtl/ldpc_code_pkg.sv $(MODEL_BUILD)/code/ldpc_code_pkg.sv
	diff -u model/code_table.txt $(MODEL_BUILD)/code/code_table.txt

cases:
	mkdir -p $(MODEL_BUILD)/cases
	python3 model/make_cases.py --out $(MODEL_BUILD)/cases
	for name in $(MODEL_CASES); do \
	  cmp tests/cases/$$name $(MODEL_BUILD)/cases/$$name || exit 1; \
	done

# Every bad table must be rejected, and with the message named on its expect line.
model-check:
	mkdir -p $(MODEL_BUILD)
	python3 model/gen_code.py --check model/code_table.txt
	@tables=$$(ls tests/cases/bad_code_*.txt) || exit 1; \
	for table in $$tables; do \
	  expect=$$(sed -n 's/^# expect: //p' $$table); \
	  if [ -z "$$expect" ]; then echo "model-check: $$table has no expect line"; exit 1; fi; \
	  if python3 model/gen_code.py --check $$table > $(MODEL_BUILD)/bad_code.log 2>&1; then \
	    echo "model-check: $$table passed the rule check"; exit 1; \
	  fi; \
	  if ! grep -qF "$$expect" $(MODEL_BUILD)/bad_code.log; then \
	    cat $(MODEL_BUILD)/bad_code.log; echo "model-check: $$table was not rejected for '$$expect'"; exit 1; \
	  fi; \
	  echo "model-check: $$table rejected: $$expect"; \
	done
	python3 model/ldpc_model.py --self-test
	python3 model/make_cases.py --verify tests/cases
