Bank scheduler change written against an older scheduler, whose lookup wait read a
field named in_wait. Neither its old nor its new line is in the frozen file, so applying
it must stop the copy.

--- a/rtl/slc_bank_scheduler.sv
+++ b/rtl/slc_bank_scheduler.sv
@@ -86,7 +86,7 @@
   assign lookup_present = head_valid || (in_valid && !in_fill);
   assign lookup_entry = head_valid ? head_entry : in_entry;
   assign lookup_line = head_valid ? head_line : in_line;
-  assign lookup_waits = head_valid ? |head_wait : |in_wait;
+  assign lookup_waits = head_valid ? |head_wait : |in_wait_mask;
 
   // Hold back an operation on the set whose tag write is pending
   assign lookup_hazard = s2_write && (head_valid ? s2_set == head_line[SET_W-1:0]
