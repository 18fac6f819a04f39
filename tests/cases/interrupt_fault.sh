#!/bin/sh
# deliberate test bug: plants one fault of the release 1.1 interrupt in the patched copy of the RTL,
# for the faults check of the change's sign-off configuration, or with 1600 after the fault's name
# in the speed grade's copy, and with eco2 or 1600_eco2 in the copy of the reset order's change
set -e
case "$2" in
  "")
    file=build/vrx_eco/source/rtl/vrx_regs.v
    make --no-print-directory eco-source > /dev/null ;;
  1600)
    file=build/vrx1600/source/rtl/vrx_regs.v
    make --no-print-directory grade-source GRADE=1600 > /dev/null ;;
  eco2)
    file=build/vrx_eco2/source/rtl/vrx_regs.v
    make --no-print-directory eco2-source > /dev/null ;;
  1600_eco2)
    file=build/vrx1600_eco2/source/rtl/vrx_regs.v
    make --no-print-directory eco2-source GRADE=1600 > /dev/null ;;
  *)
    echo "interrupt_fault: no speed grade $2" >&2
    exit 2 ;;
esac
cp "$file" "$file.clean"
case "$1" in
  event_lost)
    sed -i 's/^\( *\)ev_error_drop\[1\],$/\11'"'"'b0,/' "$file" ;;
  clear_lost)
    sed -i 's/interrupt_status <= (interrupt_status & ~interrupt_clear) | interrupt_events;/interrupt_status <= interrupt_status | interrupt_events;/' "$file" ;;
  enable_ignored)
    sed -i 's/interrupt_level <= |(interrupt_status & interrupt_enable);/interrupt_level <= |interrupt_status;/' "$file" ;;
  *)
    echo "interrupt_fault: no fault named $1" >&2
    exit 2 ;;
esac
if cmp -s "$file" "$file.clean"; then
  echo "interrupt_fault: $1 found nothing to change in $file" >&2
  exit 2
fi
rm "$file.clean"
