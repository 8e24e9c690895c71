source [file join [file dirname [info script]] shift.sdc]

# The flow leaves scan_en free. An ICG whose test enable is held at 1 passes no clock edge in the timer, so the
# registers behind every clock gate would otherwise get no shift hold repair. scan_en itself gets no delay and
# stays untimed, because it is static while the chains shift.
unset_case_analysis [get_ports scan_en]
