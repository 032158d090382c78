# Own checks of the project; a check that runs past CHECK_MINUTES fails
CHECK_MINUTES ?= 30

# check_sim TOP FILES LOG: four-state simulation of an own bench, exit 1 on $error
check_sim = TMPDIR=/tmp timeout $(CHECK_MINUTES)m $(PIN) poppy sim -nospecify --timescale 1ps/1ps --threads $(THREADS) -f $(2) --top $(1) 2>&1 | tee $(3)

# check_layout SCRIPT LOG: a check script in the place-and-route tool, exit 1 on a Tcl error
check_layout = $(TOOL_ENV) timeout $(CHECK_MINUTES)m $(PIN) laypnr -exit -no_splash -threads $(THREADS) $(1) 2>&1 | tee $(2)
