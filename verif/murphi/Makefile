# Murphi models of the register endpoint
ROOT     := $(abspath $(dir $(lastword $(MAKEFILE_LIST)))/../..)
BUILD    ?= $(ROOT)/build/reg/murphi
RUN      := BUILD=$(BUILD) LIMIT=300 $(ROOT)/verif/murphi/run_model.sh
REPLAY   := $(ROOT)/verif/murphi/reg_replay.m
PIPELINE := $(ROOT)/verif/murphi/reg_pipeline.m

all: restart hosts pipeline

# one host that restarts, endpoint reset
restart:
	$(RUN) $(REPLAY) replay_restart pass HOSTS=1 LIVES=2 MAX_BOOT=2

# two hosts sharing one table entry
hosts:
	$(RUN) $(REPLAY) replay_hosts pass HOSTS=2 LIVES=1 MAX_BOOT=1

pipeline:
	$(RUN) $(PIPELINE) pipeline pass

# Earlier rule sets, and the sequencer without its quiet time after reset,
# must each still give their counterexample
planned:
	$(RUN) $(REPLAY) replay_planned fail HOSTS=1 LIVES=2 MAX_BOOT=2 VARIANT=0
	$(RUN) $(REPLAY) replay_planned_twice fail HOSTS=1 LIVES=2 MAX_BOOT=2 VARIANT=0 RECEIPT_CHECKS=0
	$(RUN) $(REPLAY) replay_floor fail HOSTS=1 LIVES=2 MAX_BOOT=2 VARIANT=1
	$(RUN) $(REPLAY) replay_run_nonce fail HOSTS=1 LIVES=2 MAX_BOOT=2 VARIANT=2
	$(RUN) $(REPLAY) replay_assigned fail HOSTS=1 LIVES=2 MAX_BOOT=2 VARIANT=3
	$(RUN) $(PIPELINE) pipeline_no_quiet fail QUIET=0

.PHONY: all restart hosts pipeline planned
