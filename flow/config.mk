# ORFS settings for synthesis; the later stages are the scripts in flow/scripts

export DESIGN_NAME     = punakha_iwb
export PLATFORM        = asap7
export FLOW_VARIANT    = base

export VERILOG_FILES   = $(RTL_FILES) $(ROOT)/flow/cells/iwb_clock_gate.v
export SDC_FILE        = $(ROOT)/flow/constraints/flow.sdc
export SYNTH_HDL_FRONTEND = slang

# Synthesis at the slow corner. LVT comes first so that flops and clock
# buffers are LVT: clock-to-output and setup eat into the 218 ps macro
# lookup cycle. RVT then SLVT are left to the mapper, and the SLVT share
# is counted afterwards against the specification's 32%.
export CORNER          = WC
export ASAP7_USE_VT    = LVT RVT SLVT
export ABC_CLOCK_PERIOD_IN_PS = 1176

# The stock full-adder map and the generic ABC pass give slow logic at this size
export ADDER_MAP_FILE  =
export SYNTH_ARGS      = -noabc

export ADDITIONAL_LEFS = $(PLATFORM_DIR)/lef/fakeregfile_64x64.lef \
                         $(PLATFORM_DIR)/lef/fakeregfile_128x64.lef
export ADDITIONAL_LIBS = $(PLATFORM_DIR)/lib/NLDM/fakeregfile_64x64.lib \
                         $(PLATFORM_DIR)/lib/NLDM/fakeregfile_128x64.lib
export GDS_ALLOW_EMPTY = fake.*

export SKIP_REPORT_METRICS = 1
