# With SE held at 1, as in shift, OpenSTA takes the clock gates' conditional fall arc from CLK to
# GCLK and drops the unconditional arc that carries the rising edge, which leaves every gated
# register untimed. Sessions that time shift therefore read copies of the sequential libraries
# in which that arc has no condition.
rename read_liberty read_kit_liberty

proc read_liberty {args} {
    set file [lindex $args end]
    if {[string match *_SEQ_* [file tail $file]]} {
        set args [lreplace $args end end [gate_liberty $file]]
    }
    read_kit_liberty {*}$args
}

proc gate_liberty {file} {
    set copy $::env(BUILD_DIR)/liberty/[file tail $file]
    if {[file exists $copy]} {
        return $copy
    }
    set input [open $file]
    set text [read $input]
    close $input

    set gates [regexp -all {\n\s*cell \(ICG} $text]
    set count [regsub -all {(timing_type : combinational_fall;\n)\s*when : "\(ENA\) \+ \(!ENA \* SE\)";\n} $text {\1} text]
    if {!$gates || $count != $gates} {
        error "$file: $count conditional fall arcs for $gates clock gates"
    }

    file mkdir [file dirname $copy]
    set output [open $copy.part w]
    puts -nonewline $output $text
    close $output
    file rename -force $copy.part $copy
    return $copy
}
