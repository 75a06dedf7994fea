# PLANTED FAULTS
[[fault]]
patch = "tests/faults/phase_bit0_stuck.patch"
fails = "bench"

[[fault]]
patch = "tests/faults/phase_bit1_stuck.patch"
fails = "bench"

[[fault]]
patch = "tests/faults/phase_not_cleared.patch"
fails = "bench"

[[fault]]
patch = "tests/faults/shift_enable0_stuck.patch"
fails = "bench"

[[fault]]
patch = "tests/faults/shift_enable2_stuck.patch"
fails = "bench"

[[fault]]
patch = "tests/faults/test_enable_stuck.patch"
fails = "bench"

# The bench sees no output register in groups 1 and 3, so the project's shift group check on the RTL
# catches these two.
[[fault]]
patch = "tests/faults/shift_enable1_stuck.patch"
command = "make check-shift-groups CHECK_DIR=build/fault-checks"
says = "FAIL shift_groups: rtl,"

[[fault]]
patch = "tests/faults/shift_enable3_stuck.patch"
command = "make check-shift-groups CHECK_DIR=build/fault-checks"
says = "FAIL shift_groups: rtl,"

# STATUS bit 7 SATURATED: each of these is caught by the saturation run.
[[fault]]
patch = "tests/faults/start_pass_keeps_flag.patch"
fails = "bench"

[[fault]]
patch = "tests/faults/write_clear_ignored.patch"
fails = "bench"

[[fault]]
patch = "tests/faults/clear_beats_set.patch"
fails = "bench"

[[fault]]
patch = "tests/faults/set_one_batch_early.patch"
fails = "bench"

[[fault]]
patch = "tests/faults/set_by_descriptor.patch"
fails = "bench"
