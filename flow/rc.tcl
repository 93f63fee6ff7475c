# via resistance per cut, ohms
# The platform's setRC.tcl gives every via a tenth of the technology LEF's cut resistance, and
# set_layer_rc writes that value into the database's technology, where the extraction of the route
# ECO and the finish stage reads it as well. Sign-off's extraction takes the LEF's values, so the
# LEF's values are set back here for the estimates and the extraction alike.
foreach {layer ohms} {Via1 20.0 Via2 20.0 Via3 20.0 Via4 20.0 TopVia1 4.0 TopVia2 2.2} {
    set_layer_rc -via $layer -resistance [expr {$ohms / 1000.0}]
}

# wire per um for the estimates, kohm and pF
# Fitted by make c0-rc-fit (scripts/rc_fit.py) to sign-off's slow-corner SPEF of release 1.4's C0
# layout, capacitance scaling included: each layer over every routed net, and the placement
# estimate's wire over nets of 200 um or more with a 20 ohm via at each pin. The platform's values
# read long placed wires at about twice sign-off's resistance and most layers' capacitance low.
foreach {layer resistance capacitance} {
    Metal1 6.8760E-04 1.0923E-04
    Metal2 4.4425E-04 2.2343E-04
    Metal3 4.4242E-04 1.6087E-04
    Metal4 4.4001E-04 1.9053E-04
    Metal5 4.3953E-04 1.5700E-04
} {
    set_layer_rc -layer $layer -resistance $resistance -capacitance $capacitance
}
set_wire_rc -signal -resistance 1.0656E-03 -capacitance 1.9849E-04
