# Eider-RTT scan shift constraints

# Read the functional constraints at the tester clock
# Every clock port runs at 10 ns, scan_en and test_mode are held at 1, and
# the port delays and crossing bounds stay as in functional operation.
set eider_mode scan_shift
source [file join [file dirname [info script]] func.sdc]
