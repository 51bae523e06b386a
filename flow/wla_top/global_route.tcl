# Top global-route hook

source flow/common/route_report.tcl
