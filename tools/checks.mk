# Simulator for the own checks

# Four-state, so that an unknown control output shows
export CHECK_SIMULATOR = poppy sim -f {files} --top {top} --timescale 1ns/1ps --seed 1 --threads 1
