# cresset-tsch build
#
# Every result under build/ is rebuilt from committed files. Each area has its
# own make fragment, included below.

SHELL := /bin/bash
.DEFAULT_GOAL := help

BUILD ?= build
THREADS ?= 4
PLATFORM_DIR ?= $(FLOW_HOME)/platforms/asap7

RTL_FILES := $(shell cat rtl/files.f 2>/dev/null)

# Design rules that the router reads beside the technology LEF
ROUTER_RULES := flow/common/router_rules.lef

include tools/tools.mk
-include tb/bench.mk
-include tb/model_bench.mk
-include model/murphi/model.mk
-include flow/tsch_port.mk
-include flow/cresset_tsch.mk
-include scripts/checks.mk
-include scripts/own_checks.mk
-include scripts/handoff.mk
-include scripts/signoff.mk

.PHONY: help place
place: place-port
	$(MAKE) -f $(firstword $(MAKEFILE_LIST)) --no-print-directory place-top

help:
	@echo "make test        short tests run by CI"
	@echo "make model       Murphi models of the buffer protocol and pipeline"
	@echo "make place       both levels through placement"
	@echo "make gds-port    the partition to GDS, with its views"
	@echo "make gds-top     the top to GDS"
	@echo "make handoff     the hand-off views of both levels, read back, with a manifest"
	@echo "make trunk-report  trunk gate levels and arrivals, insertion and skew"
	@echo "make own-checks  the project's own sign-off scripts"
	@echo "make signoff     every level from a clean checkout to GDS and sign-off"
