THREADS ?= 8

SYNTH = gatesyn
SYNTH_SCRIPT = tools/synth.tcl
PNR = laypnr -no_splash -threads $(THREADS) -exit
# steps of the flow that use laypnr's own commands, sourced by flow/setup.tcl
export FLOW_STEP_DIR = tools/steps
SIM = poppy
EQUIV = tools/eqcheck.sh
EQUIV_BUDGET_S = 1800
SIGNOFF = signoff

PNR_LOG_CHECK = tools/check_log.sh
