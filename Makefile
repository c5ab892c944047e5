# Halloysite-SPMV build. Every result is rebuilt from the checkout into build/.

BUILD ?= build
PYTHON ?= python3
THREADS ?= 8

# The layout scripts read the flow's home from the environment.
export FLOW_HOME ?= /opt/orfs/flow
export PDK_ROOT ?= /opt/pdk

.PHONY: all help
all: cases lane-final top-gds views

help:
	@echo "targets: all (cases, both levels to GDS, views), model, cases, model-test, ci, lane-final, top-final, views, signoff, picture"

-include tools/*.mk
-include mk/*.mk
