#!/usr/bin/env python3
import re
import sys


def pin_connection(text, instance, pin):
    match = re.search(rf"\\{re.escape(instance)}\S*\s*\([^;]*?\.{pin}\(([^)]*)\)", text)
    if not match:
        sys.exit(f"reset-domains-bad: no {pin} on {instance} in {sys.argv[1]}")
    return match


# The request of the memory-test crossing goes back onto the crossings' reset, taken
# from the set pin of dec_in_reset, as in release 1.4.
source, target = sys.argv[1:3]
text = open(source).read()
request = pin_connection(text, "u_ahb_registers.u_memtest_crossing.request$", "RESET_B")
crossing_reset = pin_connection(text, "u_ahb_registers.dec_in_reset$", "SET_B").group(1)
open(target, "w").write(text[:request.start(1)] + crossing_reset + text[request.end(1):])
print(f"reset-domains-bad: RESET_B of the memory-test request moved from {request.group(1).strip()} "
      f"to {crossing_reset.strip()}")
