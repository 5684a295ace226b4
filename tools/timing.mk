# FLAT TIMING FOR THE PROJECT CHECKS
# laypnr takes the OpenROAD timing script and times the whole design, all
# eight partitions included, in about ten seconds a mode and corner.
FLAT_TIMING_THREADS := 2

# $(call flat_timing,SCRIPT,LOG), with the script's FLAT_* settings in the environment
flat_timing = laypnr -threads $(FLAT_TIMING_THREADS) -no_splash -exit $(1) > $(2) 2>&1
