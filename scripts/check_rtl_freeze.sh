#!/usr/bin/env bash
set -euo pipefail
rtl=$1
status=0

# FROZEN FILES
if ! (cd "$rtl/.." && grep -v '^#' rtl/frozen.sha256 | sha256sum --check --strict --quiet); then
  echo "FAILED: a frozen file differs from the freeze"
  status=1
fi
listed=$(grep -vc '^#' "$rtl/frozen.sha256")
present=$(ls "$rtl"/common/*.sv "$rtl"/slice/*.sv "$rtl"/comp/*.sv "$rtl"/top/*.sv | wc -l)
if [ "$listed" -ne "$present" ]; then
  echo "FAILED: $present RTL files against $listed at the freeze"
  status=1
fi

# B1 PATCH
# An offset or fuzz would mean that the lines around the change moved.
if ! out=$(patch --fuzz=0 --reject-file=- --output=- "$rtl/comp/bkh_comp_lane.sv" "$rtl/b1/bkh_comp_lane.patch" 2>&1 >/dev/null) \
   || echo "$out" | grep -qi 'offset\|fuzz'; then
  echo "FAILED: the B1 patch does not apply exactly: $out"
  status=1
fi

[ $status -eq 0 ] && echo "frozen RTL as at the freeze, B1 patch applies exactly"
exit $status
