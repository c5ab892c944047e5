# Halloysite-SPMV build. Every result is rebuilt from the checkout into build/.

BUILD ?= build
PYTHON ?= python3
THREADS ?= 8

.PHONY: all help
all: cases lane top

help:
	@echo "targets: model cases test sim lane top signoff ci"

-include tools/*.mk
-include mk/*.mk
