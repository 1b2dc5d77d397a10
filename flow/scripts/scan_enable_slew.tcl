# Both modes hold scan_en by case analysis, which leaves the slews of its nets out of the
# timer. Repair would never see them, while sign-off checks them, so the case analysis is
# lifted for the repair of this stage. The next stage reads the constraints afresh.
unset_case_analysis [get_ports $::env(SCAN_ENABLE_PORT)]
puts "Scan enable: case analysis lifted on $::env(SCAN_ENABLE_PORT) for repair"
