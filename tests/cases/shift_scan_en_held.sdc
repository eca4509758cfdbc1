# ---------------------------------------------------------------
# shift_scan_en_held.sdc : shift mode with scan_en held high
# ---------------------------------------------------------------
# A faulty shift mode for the scan_en report, which must find no
# path from the port once case analysis holds it.
source constraints/shift.sdc
set_case_analysis 1 [get_ports scan_en]
