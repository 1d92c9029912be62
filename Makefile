# Top-level build of srio_exerciser. Each area adds its targets from mk/.
SHELL := /bin/bash
ROOT  := $(CURDIR)
BUILD := $(ROOT)/build
# The scripts that read layouts need a Python with KLayout's module
PYTHON_EXE ?= python3

.PHONY: all
all: signoff

include $(sort $(wildcard mk/*.mk))
