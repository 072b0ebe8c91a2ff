# Oldest gate induction model

# Read the copies with the clock gate cell left as a black box
read_slang -f options.f --top oldest_gate_induction window_distributor.v mutant.v clock_gate.v sync_cell.v icg_blackbox.v oldest_gate_miter.sv oldest_gate_induction.sv
hierarchy -top oldest_gate_induction
proc
flatten
memory_map
opt_clean

# Start both copies and the synchronizer from 0
setundef -init -zero

write_json flat.json
