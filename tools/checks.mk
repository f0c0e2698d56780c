# Simulator command lines of the check scripts in checks/
# Included by the top Makefile ahead of checks/checks.mk, which gives the files, plusargs and macros.

SIMULATION_MACROS = $(addprefix -D,$(CHECKS_MACROS))

# Scan shift on the stitched netlist, zero delay from all X
SCAN_SHIFT_SIMULATION = $(POPPY) sim --threads 1 -nospecify --top scan_shift_tb $(SIMULATION_MACROS)

# Reset run in four states, of the RTL or of the final netlist at zero delay. $(1) is the folder of the watch list.
X_RESET_SIMULATION = $(POPPY) sim --threads 1 --top x_reset_tb $(SIMULATION_MACROS) -I$(1)
X_RESET_NETLIST_SIMULATION = $(POPPY) sim --threads 1 -nospecify --top x_reset_tb $(SIMULATION_MACROS) -I$(1)

# Scheduler alone, RTL with the queue macro's model
SCHEDULER_SIMULATION = $(POPPY) sim --threads 1 --top scheduler_tb

# One run of the level's testbench on a copy of the RTL, with the bench's own macros and time scale, for its
# planted faults
BENCH_SIMULATION = $(POPPY) sim --threads 1 --top $(BENCH_TOP) $(addprefix +define+,$(BENCH_DEFINES)) \
  --timescale $(BENCH_TIMESCALE)
