# SIMULATION
# Four-state event simulation. A run exits non-zero on $error, on a failed assertion
# and on a compile error.
SIM = poppy sim --seed 1 --threads 2 --build-threads 2

# $(call SIM_RTL,FILE_LIST,TOP,INCLUDE_DIRS,PLUSARGS)
# The design's own assertions are dropped: at power-up they see the synchronized resets
# still unknown, so they fire in the first core cycles before any reset has acted. The
# testbench runs keep them.
SIM_RTL = $(SIM) --no-assert -f $(1) --top $(2) $(addprefix +incdir+,$(3)) $(4)

# $(call SIM_GATES,FILE_LIST,TOP,INCLUDE_DIRS,PLUSARGS)
# Kit cell models at zero delay, without their specify blocks.
SIM_GATES = $(SIM) --no-assert -nospecify -f $(1) --top $(2) $(addprefix +incdir+,$(3)) $(4)

SIM_VERSION = poppy --version
