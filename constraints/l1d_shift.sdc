# L1D scan mode: shift and capture at the 10 ns shift clock

# scan_en is left free, so that both of its edges are timed from the port
# to every scan enable of the scan flops and every test enable of the clock
# gates within the shift period: the shift-to-capture and capture-to-shift
# transitions of a scan test. The shift paths (through SI) and the capture
# paths (through D) are timed together at this clock.
set l1d_period 10000
set l1d_scan_enable 1
set l1d_scan_case 0
source constraints/l1d_common.tcl
