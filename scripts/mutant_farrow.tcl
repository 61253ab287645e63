set mutant $::env(FARROW_MUTANT)
set out $::env(FARROW_OUT)

yosys read_slang rtl/farrow_slot.sv $mutant --top farrow_slot --top farrow_slot_mutant
yosys proc
yosys opt_clean
yosys miter -equiv -flatten -make_assert farrow_slot farrow_slot_mutant miter
yosys hierarchy -top miter
yosys opt -fast
yosys stat

# five register stages without feedback, so from the sixth cycle on every
# output is the same function of the last five inputs
yosys sat -prove-asserts -set-init-zero -seq 8 -timeout 300 -show-inputs -show-outputs -show gold.symbol -show gate.symbol -dump_vcd $out/seq8.vcd miter
yosys sat -prove-asserts -set-init-zero -seq 16 -timeout 300 miter
yosys sat -tempinduct -prove-asserts -set-init-zero -maxsteps 12 -timeout 300 miter
