#!/bin/bash
# Whether busy neighbours slow a single thread on this machine: a counting loop alone, beside
# 8 and beside 14 copies of itself, and a pointer chase over 800 MB alone and beside eight
# memory copies of 400 MB each. Prints the seconds of each timed run.
set -euo pipefail
work=$(mktemp -d)
trap 'rm -rf "$work"' EXIT
cat > "$work/spin.py" <<'PY'
import sys, time
start = time.time()
x = 0
for i in range(30_000_000):
    x += i
print(sys.argv[1], round(time.time() - start, 2))
PY
cat > "$work/chase.c" <<'C'
#include <stdio.h>
#include <stdlib.h>
#include <string.h>
#include <time.h>
int main(int argc, char **argv) {
  size_t n = (size_t)atol(argv[1]);
  size_t *a = malloc(n * sizeof(size_t));
  if (!a) return 1;
  if (atoi(argv[2]) == 0) {
    for (size_t i = 0; i < n; i++) a[i] = i;
    srand(1);
    for (size_t i = n - 1; i > 0; i--) {
      size_t j = ((size_t)rand() * RAND_MAX + rand()) % i, t = a[i];
      a[i] = a[j]; a[j] = t;
    }
    struct timespec t0, t1;
    clock_gettime(CLOCK_MONOTONIC, &t0);
    size_t p = 0;
    for (long k = 0; k < 50000000; k++) p = a[p];
    clock_gettime(CLOCK_MONOTONIC, &t1);
    printf("chase %.2f s (%zu)\n", (t1.tv_sec - t0.tv_sec) + (t1.tv_nsec - t0.tv_nsec) / 1e9, p);
  } else {
    size_t *b = malloc(n * sizeof(size_t));
    if (!b) return 1;
    memset(a, 1, n * sizeof(size_t));
    for (int r = 0; r < 200; r++) memcpy(b, a, n * sizeof(size_t));
  }
  return 0;
}
C
gcc -O2 -o "$work/chase" "$work/chase.c"
python3 "$work/spin.py" "loop alone"
for i in $(seq 8); do python3 "$work/spin.py" neighbour > /dev/null & done
python3 "$work/spin.py" "loop beside 8"
wait
for i in $(seq 14); do python3 "$work/spin.py" neighbour > /dev/null & done
python3 "$work/spin.py" "loop beside 14"
wait
echo "alone:"; "$work/chase" 100000000 0
copies=()
for i in $(seq 8); do timeout 120 "$work/chase" 50000000 1 & copies+=($!); done
sleep 2
echo "beside 8 copies:"; "$work/chase" 100000000 0
kill "${copies[@]}" 2> /dev/null || true
wait || true
