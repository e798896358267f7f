SHELL := /bin/bash
PLATFORM_DIR = $(FLOW_HOME)/platforms/asap7
include $(PROJECT_ROOT)/flow/$(LEVEL)/config.mk

export LEVEL
export PROJECT_ROOT
export PLATFORM_DIR
export BUILD_DIR = $(PROJECT_ROOT)/$(BUILD_ROOT)/$(LEVEL)

STAGE_SCRIPT = $(firstword $(wildcard $(PROJECT_ROOT)/flow/$(LEVEL)/$(STAGE).tcl) $(PROJECT_ROOT)/flow/scripts/$(STAGE).tcl)

.PHONY: run
run:
	@mkdir -p $(BUILD_DIR)/logs $(BUILD_DIR)/reports
	cd $(PROJECT_ROOT) && set -o pipefail && \
	  /usr/bin/time -f "$(STAGE): %e s, %M kB" openroad -no_splash -threads $(NUM_CORES) -exit $(STAGE_SCRIPT) \
	  2>&1 | tee $(BUILD_DIR)/logs/$(STAGE).log
