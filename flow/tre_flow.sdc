# Functional clocks with scan_en and scan_mode left free, so that repair also sees the shift paths.
set ::tre_mode flow
source constraints/tre_common.sdc
