SHELL := /bin/bash
BUILD ?= build
THREADS ?= 4

.PHONY: all
all: sim

include tools/tools.mk
include $(wildcard mk/*.mk)
