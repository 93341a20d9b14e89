# ulrx route check in a fresh session

source flow/setup.tcl

# A router that stopped with DRT-1231 and ran again in the same session keeps the first attempt's markers, so the
# session that routed cannot count its violations itself
drt::check_drc -output_file $::env(CHECK_DRC)
