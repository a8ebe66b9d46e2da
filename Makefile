all:

include flow/common.mk
include flow/slice.mk
-include flow/top.mk
-include flow/dft.mk
-include model/model.mk

all: place-slice slice-views

.PHONY: all ci
ci:
	bash scripts/ci.sh
