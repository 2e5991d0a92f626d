# Kutztown-WCJ

TOP := wcj_top
BUILD ?= build
THREADS ?= 8

.PHONY: all
all: signoff

include tools/tools.mk
include tools/sim.mk
include model/model.mk
include tb/bench.mk
include flow/flow.mk
