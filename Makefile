# top-level build; tool invocations live in tools/make.mk

ROOT := $(abspath .)
BUILD := $(ROOT)/build

.PHONY: all model test

all:

-include tools/make.mk
-include flow/flow.mk
-include tb/bench.mk
-include model/model.mk
