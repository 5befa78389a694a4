--- a/model/demb_model.py
+++ b/model/demb_model.py
@@ -34,6 +34,7 @@
 FLAG_POWER_LOST = 1 << 18
 FLAG_MALFORMED = 1 << 19
 FLAG_DSP = 1 << 20
+FLAG_SET = 1 << 21
 
 # Frame descriptor
 DESC_FLUSH = 1 << 12
@@ -374,10 +375,12 @@
     return [result_beat((a - b) * 8, (a + b) * 4) for a, b in zip(leg_a, leg_b)]
 
 
-def status_beat(number, dsp, flags=0):
+def status_beat(number, dsp, flags=0, coef_set=0):
     word = STATUS_MARKER | flags | ((number & 0x7F) << 24)
     if dsp:
         word |= FLAG_DSP
+        if coef_set:
+            word |= FLAG_SET
     return word
 
 
@@ -504,7 +507,7 @@
         if self.cfg_error:
             flags |= FLAG_CFG_ERROR
             self.cfg_error = False
-        self.output.append(status_beat(record.number, record.dsp, flags))
+        self.output.append(status_beat(record.number, record.dsp, flags, record.coef_set))
         self.closed_records += 1
 
     def config_header(self, first_bin, coef_set):
--- a/model/gen_cases.py
+++ b/model/gen_cases.py
@@ -236,6 +236,28 @@
     return beats, False
 
 
+def case_set_status():
+    # Record 41 has no samples, so it takes the bypass although the DSP
+    # is on. Set 1 is reloaded while record 42 runs on set 0, and records
+    # 43 and 44 change sets from one record to the next.
+    beats = load(0, fixture_coefficients("main"))
+    beats += load(1, fixture_coefficients("other"))
+    beats += record(901, 450, 1, 40)
+    beats += record(902, 0, 1, 41)
+    beats += record(903, 400, 0, 42)
+    beats += load(1, fixture_coefficients("late"))
+    beats += record(904, 320, 1, 43)
+    beats += record(905, 385, 0, 44)
+    return beats, True
+
+
+def case_set_bypass():
+    beats = record(911, 300, 1, 46)
+    beats += record(912, 0, 1, 47)
+    beats += record(913, 64, 0, 48)
+    return beats, False
+
+
 CASES = {
     "workload": case_workload,
     "basic": case_basic,
@@ -245,6 +267,8 @@
     "bypass": case_bypass,
     "power_on": case_power_on,
     "power_off": case_power_off,
+    "set_status": case_set_status,
+    "set_bypass": case_set_bypass,
 }
 
 
--- a/model/selfcheck.py
+++ b/model/selfcheck.py
@@ -188,6 +188,12 @@
     checker.expect("packet words", output == expected,
                    " ".join(f"{word:08x}" for word in output))
 
+    # Bit 21 carries the set of a DSP record only
+    words = [model.status_beat(7, True, 0, 1), model.status_beat(7, True, 0, 0),
+             model.status_beat(7, False, 0, 1)]
+    checker.expect("status set bit", words == [0x07308000, 0x07108000, 0x07008000],
+                   " ".join(f"{word:08x}" for word in words))
+
 
 FAULTS = ("twiddle", "bypass")
 
--- a/tests/cases/README.rst
+++ b/tests/cases/README.rst
@@ -13,8 +13,10 @@
 Each folder holds one case for the top-level testbench. The stimulus and
 the expected output are written by the reference model, so no file here
 is edited by hand. Every record of a case takes the path given in the
-table, and the testbench sets the power state for it. Sample legs are
-white Gaussian noise with an rms of 600 codes, clipped to 12 bits.
+table, and the testbench sets the power state for it. A record with no
+samples is the exception, because it always takes the bypass. Sample
+legs are white Gaussian noise with an rms of 600 codes, clipped to 12
+bits.
 
 The cases are listed below.
 
@@ -37,6 +39,11 @@
                        configuration packet inside record 126
    power_on    DSP     set 0 loaded, then records 20 and 21 of 900 pairs
    power_off   bypass  records 30 and 31 of 600 pairs
+   set_status  DSP     set 0 loaded with A and set 1 with B, record 40 (450 pairs, set
+                       1), record 41 (0 pairs, set 1), record 42 (400 pairs, set 0), set
+                       1 loaded with C, record 43 (320 pairs, set 1), record 44 (385
+                       pairs, set 0)
+   set_bypass  bypass  records 46 to 48 of 300, 0 and 64 pairs, on sets 1, 1 and 0
    ==========  ======  ===================================================================
 
 The DSP cases load all 257 bins of a set in one configuration packet. The
@@ -65,6 +72,14 @@
 In bypass the packet inside record 126 targets that record's set. Only
 a DSP record rejects such a packet, so it is written and no flag is set.
 
+Bit 21 of a status beat carries the set named in the header of a DSP
+record and is 0 for a bypass record. In set_status it is set for
+records 40 and 43 only, since record 41 has no samples and takes the
+bypass (status 0x29008000). Every status of set_bypass has bit 21 clear,
+although two of its headers name set 1. Set 1 is reloaded while record
+42 runs on set 0, so the packet is written at once and record 43 runs
+on the new set.
+
 3. Files
 ========
 
