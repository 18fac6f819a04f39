#!/bin/sh
# deliberate test bug: plants one fault of the crossings' reset order in the copy of the reset order's
# change, of release 1.2 or, with 1600 after the fault's name, of the speed grade
set -e
case "$2" in
  "")
    folder=build/vrx_eco2/source
    make --no-print-directory eco2-source > /dev/null ;;
  1600)
    folder=build/vrx1600_eco2/source
    make --no-print-directory eco2-source GRADE=1600 > /dev/null ;;
  *)
    echo "reset_order_fault: no speed grade $2" >&2
    exit 2 ;;
esac
case "$1" in
  response_reset)
    file=$folder/rtl/vrx_regs.v
    cp "$file" "$file.clean"
    sed -i "s/^      acknowledge_toggle <= 1'b0;$/&\n      response_data <= 32'd0;/" "$file" ;;
  stop_request)
    file=$folder/rtl/vrx_xing_reset.v
    cp "$file" "$file.clean"
    sed -i 's/if (b_peer_request \&\& !b_partner_in_reset \&\& b_stopped) begin/if (b_peer_request \&\& b_stopped) begin/' "$file" ;;
  *)
    echo "reset_order_fault: no fault named $1" >&2
    exit 2 ;;
esac
if cmp -s "$file" "$file.clean"; then
  echo "reset_order_fault: $1 found nothing to change in $file" >&2
  exit 2
fi
rm "$file.clean"
