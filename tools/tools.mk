THREADS ?= 8
SYNTH_EFFORT ?= high

SYNTHESIS = gatesyn
SYNTHESIS_SCRIPT = tools/synth.tcl
LAYOUT = laypnr -exit
LAYOUT_THREADS = -threads $(THREADS)
PICTURE = openroad -no_init -exit
PROVE_EQUAL = tools/eqcheck.sh

define synthesize
	$(SYNTHESIS) $(SYNTHESIS_SCRIPT)
endef

define layout
	$(LAYOUT) $(LAYOUT_THREADS) $(1)
endef

define picture
	QT_QPA_PLATFORM=offscreen $(PICTURE) $(1)
endef

# testbench runs of one test in the simulator, and the folder of their logs
SIMULATE_TEST = tools/sim_rtl.sh
SIMULATE_LOGS = build/tb/poppy
