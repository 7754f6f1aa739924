#!/bin/bash
# usage: same_glue.sh RELEASE20_RTL_DIR RELEASE21_RTL_DIR
set -euo pipefail

old=$1
new=$2
units="lcp_request lcp_reorder lcp_write_path lcp_decode"
inside_decode="lcp_correction_unit lcp_channel_lane"
# proven on their own by same_wrappers.sh
wrappers="lcp_clock_or lcp_clock_mux2"
status=0

for path in "$new"/*.sv "$new"/macros/*.sv; do
  file=${path#$new/}
  module=$(basename "$file" .sv)
  case " $units $inside_decode $wrappers lcp " in
    *" $module "*) continue ;;
  esac
  if ! cmp -s "$old/$file" "$path"; then
    echo "differs: $file"
    status=1
  fi
done

# the top differs only by the gates' test enable on the four units
added=$(diff <(cat "$old/lcp.sv") <(cat "$new/lcp.sv") | grep '^>' || true)
removed=$(diff <(cat "$old/lcp.sv") <(cat "$new/lcp.sv") | grep '^<' || true)
if [ -n "$removed" ] || [ "$(echo "$added" | grep -c 'test_enable *(scan_en),')" != 4 ] || [ "$(echo "$added" | wc -l)" != 4 ]; then
  echo "differs: lcp.sv beyond the four test enables"
  status=1
fi

# the changed modules are used only where the unit proofs take them
for module in $units; do
  users=$(grep -l "^ *$module\b" "$new"/*.sv | xargs -n1 basename | tr '\n' ' ')
  if [ "$users" != "lcp.sv " ] || [ "$(grep -c "^ *$module\b" "$new/lcp.sv")" != 1 ]; then
    echo "$module is instantiated other than once in lcp.sv: $users"
    status=1
  fi
done
for module in $inside_decode; do
  users=$(grep -l "^ *$module\b" "$new"/*.sv | xargs -n1 basename | tr '\n' ' ')
  if [ "$users" != "lcp_decode.sv " ]; then
    echo "$module is instantiated outside lcp_decode: $users"
    status=1
  fi
done

if [ $status = 0 ]; then
  echo "glue: same apart from the changed units, their test enables and the clock wrappers"
else
  echo "glue: NOT the same"
fi
exit $status
