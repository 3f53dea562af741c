# Tool command lines

# Synthesis: tools/synth.tcl NETLIST SDC RTL_FILES..
SYNTH_CMD = gatesyn tools/synth.tcl

# Synthesis messages for its summary and for a constraint that it could not apply
SYNTH_SUMMARY = 'FLOW-040'
SYNTH_SDC_FAILED = 'SDC-002'

# Layout: one stage script of flow/ per call, reading and writing databases in FLOW_BUILD
PNR_CMD = laypnr -exit

# Layout messages for a constraint that matches no object
PNR_UNMATCHED = '\[WARNING STA-[0-9]+\] .* not found'

# Equivalence: reference from the RTL, then a proof of a netlist against it
# The proof runs in the real folder behind $(BUILD)/equiv, with the inputs that tools/equiv_job.yaml names in in/.
EQ_REF_CMD = gatesyn ref --top tabby_pwu
EQ_JOB = tools/equiv_job.yaml
EQUIV_CMD = eqcheck --config job.yaml

# Simulation of benches and netlists
SIM_CMD = poppy sim

# Design-for-test simulations (scan-check, xcheck)
# Netlists run in four states with the kit's cell models and no specify blocks; -DFUNCTIONAL selects the
# SRAM models' functional body.
DFT_SIM_NETLIST_CMD = $(SIM_CMD) -nospecify -DFUNCTIONAL --seed 1
DFT_SIM_RTL_CMD = $(SIM_CMD) -DFUNCTIONAL --seed 1
SCAN_SIM_CMD = $(DFT_SIM_NETLIST_CMD) --top scan_tb
XCHECK_RTL_CMD = $(DFT_SIM_RTL_CMD) --top xcheck_tb
XCHECK_NETLIST_CMD = $(DFT_SIM_NETLIST_CMD) --top xcheck_tb

# Layout option that keeps a hold repair from padding ends that meet its margin
PNR_HOLD_UNPADDED = -hold_missed_only
