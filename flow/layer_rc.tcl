# LAYER PARASITICS
# Fitted to sign-off's slow-corner extraction of the routed run 014 database (runs/018-correlation.rst): wire
# capacitance includes coupling and the extraction's max-RC scaling of 1.12; the fast corner takes 0.88 of nominal.
# Each via cut is 20 ohm, as sign-off reads it, where the kit's flow setting gives 2.
set capacitance {Metal1 0.155e-3 Metal2 0.155e-3 Metal3 0.1664e-3 Metal4 0.1734e-3 Metal5 0.1931e-3}
foreach {corner scale} {slow 1.0 fast 0.7857} {
    dict for {layer value} $capacitance {
        set_layer_rc -corner $corner -layer $layer -resistance 0.44e-3 -capacitance [expr {$scale * $value}]
    }
    foreach via {Via1 Via2 Via3 Via4} {
        set_layer_rc -corner $corner -via $via -resistance 20.0e-3
    }
    set_layer_rc -corner $corner -via TopVia1 -resistance 4.0e-3
    set_layer_rc -corner $corner -via TopVia2 -resistance 2.2e-3
    set_wire_rc -corner $corner -signal -resistance 0.44e-3 -capacitance [expr {$scale * 0.1707e-3}]
    set_wire_rc -corner $corner -clock -resistance 0.44e-3 -capacitance [expr {$scale * 0.150e-3}]
}
