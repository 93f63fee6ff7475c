# via resistance per cut, ohms
# The platform's setRC.tcl gives every via a tenth of the technology LEF's cut resistance, and
# set_layer_rc writes that value into the database's technology, where the extraction of the route
# ECO and the finish stage reads it as well. Sign-off's extraction takes the LEF's values, so the
# LEF's values are set back here for the estimates and the extraction alike.
foreach {layer ohms} {Via1 20.0 Via2 20.0 Via3 20.0 Via4 20.0 TopVia1 4.0 TopVia2 2.2} {
    set_layer_rc -via $layer -resistance [expr {$ohms / 1000.0}]
}
