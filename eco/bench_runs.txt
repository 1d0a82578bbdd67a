# Main bench runs of the patched copy, one plusargs entry a line
#
# The bench holds twelve runs at most. Ten of release 1.0's runs stay here
# and the delimiter search's runs sfd and sfd_patterns take two places, so
# that the runs that bind at a release exercise the frame marker. The
# released runs first_path_wrap and profile_range move to the extra runs of
# signoff/rxbb_eco.toml, unchanged, with sfd_edges and sfd_abort: every run
# still runs and must pass in every sign-off run, and counts for coverage
# and mutants except at a release.
+test=workload
+test=detect_offsets
+test=clock_offset
+test=zero_sum_code
+test=reset_isolation
+test=report_backpressure
+test=registers
+test=payload
+test=abort
+test=drift
+test=sfd
+test=sfd_patterns
