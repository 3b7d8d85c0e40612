# gatesyn tools/synth_choices.tcl OUT_DIR SDC RTL_FILES..
# The release synthesis, tools/synth.tcl unchanged, that also writes how it built each
# operator and which polarity each register took (report_choices), for a later run of the
# patched RTL with synthesize -like. make eco-choices compares its netlist with the
# released one byte for byte.
source tools/synth.tcl
report_choices > $out/choices.txt
