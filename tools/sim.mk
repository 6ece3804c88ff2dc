# Poppy runs the top-level testbench in four states: $(call SIM_BENCH,FILE_LIST,TOP,PLUSARGS)
SIM_BENCH = poppy sim --timescale 1ns/1ps --threads 1 --build-threads 2 -f $(1) --top $(2) $(3)
