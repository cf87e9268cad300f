# Scan shift is unchanged in B0: every port already has 10.9 ns of the 50 ns shift period.
source [file join [file dirname [info script]] .. shift.sdc]
