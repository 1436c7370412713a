set ::clock_tree_built 1
source flow/open.tcl

# END-OF-LIFE DERATES
# The constraints were read as for any timing view, without derates or a
# boundary driver. The grade is then read once more with the view flag
# cleared, so that its end-of-life derates go into the view's setup, hold,
# pulse width and period checks. The clock-to-output and clock tree arcs are
# written without them, the same as in the slow view.
unset ::env(SDC_TIMING_VIEW)
source $::env(GRADE)

# TIMING VIEW
read_spef $::env(SPEF)
write_timing_model -library_name $::env(LEVEL)_eol_$::env(SIGNOFF_ROLE) $::env(STAGE_OUTPUT).lib
