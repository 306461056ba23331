# Simulator commands of the own sign-off checks

# Four-state gate simulation of a file list; the check scripts fill in
# {files} and {top}. Specify blocks stay off because the kit's cell models
# carry no delays, and the flop wrappers give the only ones.
SIM_FOUR_STATE ?= poppy sim -f {files} --top {top} -nospecify --timescale 1ns/1ps --threads 4 --seed 1
