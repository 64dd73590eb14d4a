# Verilator warnings of the scan shift build: only a missing output Y of a
# spare gate (an instance named spare_*, whose output is open by design) may stand.
# Verilator prints each warning's source line two lines below it, as
# "NNN |  CELL INSTANCE (...". Anything else, or a warning whose instance
# cannot be read, fails.
#   awk -f scripts/verilator_warnings.awk verilator.log
/^%Warning-/ {
  if (pending) { bad++; print "verilator_warnings: unparsed: " pending }
  warnings++
  if ($0 ~ /^%Warning-PINMISSING: .*missing pin: 'Y'$/) { pending = $0 } else { bad++; print "verilator_warnings: not allowed: " $0; pending = "" }
  next
}
/^%Error/ { bad++; print "verilator_warnings: " $0; next }
pending != "" && /^ *[0-9]+ \| / {
  line = $0
  sub(/^ *[0-9]+ \| +/, "", line)
  split(line, field, /[ (]+/)
  if (field[2] ~ /^spare_/) { spares++ } else { bad++; print "verilator_warnings: missing output on " field[2] ": " pending }
  pending = ""
  next
}
END {
  if (pending) { bad++; print "verilator_warnings: unparsed: " pending }
  printf "verilator_warnings: %d warnings, %d open spare outputs, %d not allowed\n", warnings, spares, bad
  exit bad > 0
}
