# Insertion delay and skew of every clock at its sinks, with the propagated tree
proc report_clock_insertion {file} {
  tee -quiet -file $file {report_clock_latency -include_internal_latency -digits 1}
  tee -quiet -append -file $file {report_clock_skew -setup -include_internal_latency -digits 1}
  tee -quiet -append -file $file {report_clock_skew -hold -include_internal_latency -digits 1}
}
