# Sums the 'N passed, N failed' lines of the unit test runs. A run whose log
# has no such line, or which exited non-zero without a failed test, counts as
# one failed test.
FNR == 1 {
  if (NR > 1) {
    finish_run()
  }
  run = FILENAME
  sub(/.*\//, "", run)
  sub(/\.log$/, "", run)
  seen = 0
  status = ""
}

/^[0-9]+ passed, [0-9]+ failed$/ {
  seen = 1
  run_passed = $1
  run_failed = $3
}

/^exit [0-9]+$/ {
  status = $2
}

function finish_run() {
  if (!seen) {
    run_passed = 0
    run_failed = 1
    printf "%s: no result line\n", run
  } else if (status != "0" && run_failed == 0) {
    run_failed = 1
    printf "%s: exit %s with no failed test\n", run, status
  }
  printf "%s: %d passed, %d failed\n", run, run_passed, run_failed
  passed += run_passed
  failed += run_failed
}

END {
  if (NR > 0) {
    finish_run()
  }
  printf "%d passed, %d failed\n", passed, failed
  exit (failed > 0 || NR == 0)
}
