# synthesis of the patched RTL for the activation change, apart from tools.mk so that the
# release stages, whose stamps hold tools.mk, stay as built
# the release script writing its operator and polarity choices (arguments: output folder, SDC, RTL files)
SYNTH_CHOICES_RUN = $(SYNTH_EXE) tools/synth_choices.tcl
# the release script building as a choices file tells (arguments: choices file, output folder, SDC, RTL files)
SYNTH_LIKE_RUN = $(SYNTH_EXE) tools/synth_like.tcl
