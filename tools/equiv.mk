# the equivalence job's verdict on a netlist that differs from the RTL, for the checks that must see one
EQUIV_REFUTED = Verdict: NOT-EQUIVALENT
