# Simulator command lines of the check scripts in checks/
# Included by the top Makefile ahead of checks/checks.mk, which gives the files and plusargs.

# Scan shift on the stitched netlist, zero delay from all X
SCAN_SHIFT_SIMULATION = $(POPPY) sim --threads 1 -nospecify --top scan_shift_tb

# Reset run of the RTL in four states
X_RESET_SIMULATION = $(POPPY) sim --threads 1 --top x_reset_tb

# Scheduler alone, RTL with the queue macro's model
SCHEDULER_SIMULATION = $(POPPY) sim --threads 1 --top scheduler_tb
