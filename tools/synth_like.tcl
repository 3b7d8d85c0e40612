# gatesyn tools/synth_like.tcl CHOICES OUT_DIR SDC RTL_FILES..
# The release synthesis script, unchanged, whose synthesize step builds the operators and
# register polarities as CHOICES records (the release run's report_choices), so that the
# unchanged logic of a patched RTL comes out as released (the log's FLOW-063 counts them).
set choices [lindex $argv 0]
set argv [lrange $argv 1 end]
rename synthesize synthesize_release
proc synthesize {args} {
  synthesize_release {*}$args -like $::choices
}
source tools/synth.tcl
report_choices > $out/choices.txt
