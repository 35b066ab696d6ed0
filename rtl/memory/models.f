rtl/memory/fakeregfile_128x64.sv
