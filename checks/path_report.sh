set -u

report=$CHECK_REPORTS/path_report.txt
built=${PATH_REPORT:?}
committed=${COMMITTED_PATH_REPORT:?}
mkdir -p "$(dirname "$report")"

# BUILT AGAINST COMMITTED
{
  echo "built: $built"
  echo "committed: $committed"
  if [ ! -f "$built" ]; then
    echo "FAIL: missing $built, which make signoff writes only after a sign-off run with the verdict PASS"
  elif [ ! -f "$committed" ]; then
    echo "FAIL: missing $committed"
  elif ! cmp -s "$built" "$committed"; then
    echo "FAIL: $committed differs from the report of the last sign-off run (make update_views copies it)"
    diff "$committed" "$built" | head -n 20
  else
    grep -m 1 '^Written by' "$built"
    echo "PASS"
  fi
} > "$report"
grep -q '^PASS$' "$report"
