# Simulator commands
SIM_RUN ?= poppy sim
SIM_THREADS ?= 4
