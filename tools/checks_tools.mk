# Tool commands of the project's own checks

LAYPNR ?= laypnr
POPPY ?= poppy
CHECK_THREADS ?= 3

# Stage views, flat timing and clock trees run in the placer and router
CHECK_LAYOUT_RUN = $(LAYPNR) -no_init -no_splash -threads $(CHECK_THREADS) -exit
export CHECK_HOOKS ?= tools/check_hooks.tcl

# Simulations in four states; each check fills in its file list, top and seed
CHECK_RTL_SIMULATE = $(POPPY) sim -f {files} --top {top} --seed {seed} --timescale 1ns/10ps --threads $(CHECK_THREADS)
CHECK_NETLIST_SIMULATE = $(CHECK_RTL_SIMULATE) -nospecify
