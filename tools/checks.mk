# Simulator command of the project's own checks, included by the top Makefile
# before signoff/checks/checks.mk

# $(1) file list, $(2) top module, $(3) log, $(4) plusargs
# The simulator runs in four states, so that registers start unknown, and
# exits 1 on $error and $fatal.
simulate = timeout 600 poppy sim -f $(1) --top $(2) --timescale 1ns/1ps --seed 1 $(4) > $(3) 2>&1
