# ----------------------------------------------------------------------
# routability.tcl
# Crowded places of a placed design by the layout tool
# ----------------------------------------------------------------------

# A global route of a copy of the design, without timing, that changes
# nothing; the crowded places go to the file in the form of a DRC report,
# the worst first. Returns 1 where the design routes clean.
proc report_crowded_places {file} {
    check_routability -allow_congestion -report_file $file
}
