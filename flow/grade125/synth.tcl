# Synthesis of the 125 MHz speed grade: the release's script (flow/lib/synth.tcl) with ABC timed at 8.0 ns and
# the compact derivative's addition, which keeps the names of the settings and status held words so that the
# clock-domain crossings are named by their own registers.
set ::env(ABC_PERIOD_PS) 8000

set release_script flow/lib/synth.tcl
set stream [open $release_script]
set text [read $stream]
close $stream

set anchor "hierarchy -check -top \$top\n"
set addition {
# Speed grade (flow/grade125/synth.tcl): keep the held words' names through synthesis.
select -assert-count 2 w:*.u_settings.hold_q w:*.u_status.hold_q
setattr -set keep 1 w:*.u_settings.hold_q w:*.u_status.hold_q
}
if {[string first $anchor $text] < 0} {
    error "grade synthesis: '[string trim $anchor]' not found in $release_script"
}
set text [string map [list $anchor "$anchor$addition"] $text]
eval $text
