# Simulator commands of the power runs

POWER_SIM ?= poppy

# power_sim_run: sources, library models, top, plusargs, activity file (empty for none), activity start in ps, log,
# defines, register start seed (empty for unknown)
# The run is four-state with one thread. With a seed, every register and latch of the cell models (their sequential
# tables) starts at a random value drawn from it. Behavioural registers keep their own start, unknown unless their
# model draws one. The activity covers every net under the top's dut instance from the given time to the end of
# the run, in SAIF. The simulator's own warnings go to LOG.err, because it writes a summary of them after the
# bench's last line.
define power_sim_run
$(POWER_SIM) sim $(1) $(addprefix -v ,$(2)) $(addprefix -D,$(8)) -nospecify --timescale 1ns/1ps --top $(3) --seed 1 \
  --threads 1 --build-threads 1 $(if $(9),-initreg random:$(9)) \
  $(4) $(if $(5),--activity $(5) --activity-scope $(3).dut --activity-from $(6)) > $(7) 2> $(7).err
endef
