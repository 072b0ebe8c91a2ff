# Oldest gate latch model

# Read the original, the mutant and the miter
read_slang -f options.f --top oldest_gate_miter window_distributor.v mutant.v clock_gate.v sync_cell.v icg_cell.v oldest_gate_miter.sv
hierarchy -top oldest_gate_miter
proc
flatten
memory_map
opt_clean

# Start both copies and the synchronizer from 0
setundef -init -zero

# Move the gated clocks and the gate latches onto the global clock
clk2fflogic
dffunmap
opt -fast -keepdc

# Lower to gates for the model checker
techmap
opt -fast -keepdc
dffunmap
abc -g AND
opt_clean
stat
write_aiger -I -B -zinit -map miter.aim miter.aig
