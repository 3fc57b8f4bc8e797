# Scan shift runs both clocks at 10 ns in every grade, so the speed grade
# shifts under release 1.0's constraints as they stand.
source [file join [file dirname [info script]] ccu_shift.sdc]
