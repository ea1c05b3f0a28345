# Wire parasitics for the flow's estimates, matched to sign-off extraction
#
# The platform's values (setRC.tcl) come from a correlation on small designs
# and left our first routed block 2.5 ns short at extraction while the flow's
# own estimate met timing. On a sample of 102 nets of that block the extracted
# wire capacitance was 1.17 times the placement estimate at the median and
# 1.28 times in total, and extraction takes the kit's 20 ohm a cut for Via1 to
# Via4 (setRC has 2). We scale the capacitances by 1.3 and take the kit's via
# resistances, so that repair works against the figures sign-off will see.
set_layer_rc -layer Metal2 -resistance 2.53519E-03 -capacitance 2.2E-04
set_layer_rc -layer Metal3 -resistance 1.54329E-03 -capacitance 2.38E-04
set_layer_rc -layer Metal4 -resistance 6.31424E-04 -capacitance 2.16E-04
set_layer_rc -layer Metal5 -resistance 6.84051E-04 -capacitance 1.11E-04
set_wire_rc -signal -resistance 2.07259E-03 -capacitance 2.25E-04
set_wire_rc -clock -resistance 2.48603E-03 -capacitance 1.88E-04
foreach via {Via1 Via2 Via3 Via4} {
  set_layer_rc -via $via -resistance 20.0E-3
}
