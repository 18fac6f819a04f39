# the reset order of the crossings: reset_min reads ID while a core reset falls at each nanosecond of the acknowledge's crossing back to the APB side, and fails an OKAY read that returns another value
--- a/model/gen_cases.py
+++ b/model/gen_cases.py
@@ -1436,6 +1436,24 @@
                 case.command(APB_READ_EITHER, a=model.CTRL, b=previous, c=value)
                 case.apb_write(model.CTRL, 3)
             number += 1
+
+    # each nanosecond of a read's acknowledge crossing back to the APB side
+    for delay in range(16, 32):
+        case.phase(number)
+        case.command(APB_START, a=model.ID)
+        # the second edge, at which the master drives PENABLE
+        case.command(WAIT_EDGE, x=APB_CLOCK, a=2)
+        case.wait_ns(delay)
+        case.reset(CORE, background=True)
+        case.command(APB_FINISH, x=ALLOW_ABANDON, b=model.ID_VALUE)
+        case.command(RESET_WAIT)
+        case.reset_core_model()
+        case.wait_ns(50)
+        case.wait_init()
+        number += 1
+    case.install(flows)
+    case.apb_write(model.CTRL, 3)
+
     fresh_state(case, flows)
     exact_phase(case, flows, number, rng, frames_per_port=2)
     number += 1
