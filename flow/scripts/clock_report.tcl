# CLOCK TREE REPORT
# Insertion from the clock pin and skew of each clock at each corner.
foreach scene [sta::scenes] {
  set name [$scene name]
  puts "CLOCK TREE at $name"
  report_clock_latency -scenes $name -digits 1
  report_clock_skew -setup -scenes $name -digits 1
  report_clock_skew -hold -scenes $name -digits 1
}
