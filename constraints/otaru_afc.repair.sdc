# Otaru-AFC top, functional constraints for the routed repair

# Leave scan and test free, so that the repair keeps the scan enable's nets within their limits.
# Held at 0, the scan enable's nets carry no timing, and the routed top left the edge at
# u_stream1/scan_en at 0.43 ns against the partition's 0.4 ns.
source constraints/otaru_afc.func.sdc
unset_case_analysis [get_ports {scan_en test_mode}]
