# Part of a VCD dump between two times in ns
#
# awk -v start_ns=T0 -v end_ns=T1 -f vcd_window.awk full.vcd > window.vcd
# Every signal starts the window with the value it held at T0. The run
# fails when the dump ends before T1 or gives no time scale.

BEGIN {
  if (start_ns == "" || end_ns == "" || end_ns + 0 <= start_ns + 0) {
    print "vcd_window: give start_ns and end_ns, with the end after the start" > "/dev/stderr"
    failed = 1
    exit 1
  }
  header = 1
  split("s ms us ns ps fs", units)
  for (i = 1; i <= 6; i++) {
    steps_per_ns[units[i]] = 10 ^ (3 * i - 12)
  }
}

# Time scale, such as "$timescale 1 fs $end", on one line or several
header && /\$timescale/ {
  scale = 1
}
header && scale {
  text = text " " $0
  if ($0 ~ /\$end/) {
    scale = 0
    if (!match(text, /[0-9]+ *[munpf]?s/)) {
      print "vcd_window: can't read the time scale" > "/dev/stderr"
      failed = 1
      exit 1
    }
    step = substr(text, RSTART, RLENGTH)
    count = step + 0
    unit = step
    gsub(/[0-9 ]/, "", unit)
    start = start_ns * steps_per_ns[unit] / count
    end = end_ns * steps_per_ns[unit] / count
  }
}

header {
  print
  if ($0 ~ /\$enddefinitions/) {
    header = 0
    if (end == "") {
      print "vcd_window: the dump gives no time scale" > "/dev/stderr"
      failed = 1
      exit 1
    }
  }
  next
}

/^#[0-9]+/ {
  time = substr($1, 2) + 0
  if (time > end) {
    print "#" end
    reached = 1
    exit 0
  }
  if (!opened && time >= start) {
    print "#" start
    print "$dumpvars"
    for (id in value) {
      print value[id]
    }
    print "$end"
    opened = 1
    if (time == start) {
      next
    }
  }
  if (opened) {
    print
  }
  next
}

# Value changes: a scalar (0!), a vector (b0101 !) or a real (r1.5 !)
/^[01xzXZ]/ {
  if (opened) {
    print
  } else {
    value[substr($0, 2)] = $0
  }
  next
}

/^[bBrR]/ {
  if (opened) {
    print
  } else {
    value[$2] = $0
  }
  next
}

{
  if (opened) {
    print
  }
}

END {
  if (!failed && !reached) {
    print "vcd_window: the dump ends before " end_ns " ns" > "/dev/stderr"
    exit 1
  }
}
