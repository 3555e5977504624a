diff -ru a/model/txf_model.py b/model/txf_model.py
--- a/model/txf_model.py
+++ b/model/txf_model.py
@@ -90,10 +90,10 @@
 
 class Settings:
     FIELDS = ("tx_enable", "scramble_enable", "page_mode", "page_select", "b1_source", "b2_source",
-              "a1a2_mask", "b1_mask", "b2_mask")
+              "a1a2_mask", "b1_mask", "b2_mask", "ais_line")
 
     def __init__(self, tx_enable=1, scramble_enable=1, page_mode=0, page_select=0, b1_source=0, b2_source=0,
-                 a1a2_mask=0, b1_mask=0, b2_mask=0):
+                 a1a2_mask=0, b1_mask=0, b2_mask=0, ais_line=0):
         self.tx_enable = tx_enable
         self.scramble_enable = scramble_enable
         self.page_mode = page_mode
@@ -103,12 +103,14 @@
         self.a1a2_mask = a1a2_mask
         self.b1_mask = b1_mask
         self.b2_mask = b2_mask
+        self.ais_line = ais_line
 
     @classmethod
     def from_registers(cls, control, mask):
         return cls(tx_enable=control & 1, scramble_enable=(control >> 1) & 1, page_mode=(control >> 2) & 1,
                    page_select=(control >> 3) & 1, b1_source=(control >> 4) & 1, b2_source=(control >> 5) & 1,
-                   a1a2_mask=mask & 0xFF, b1_mask=(mask >> 8) & 0xFF, b2_mask=(mask >> 16) & 0xFF)
+                   a1a2_mask=mask & 0xFF, b1_mask=(mask >> 8) & 0xFF, b2_mask=(mask >> 16) & 0xFF,
+                   ais_line=(control >> 6) & 1)
 
     def __repr__(self):
         return "Settings(" + ", ".join("%s=%d" % (name, getattr(self, name)) for name in self.FIELDS) + ")"
@@ -224,7 +226,9 @@
             # transport overhead
             for word in range(TOH_WORDS):
                 index = base + word
-                if row == 0 and word < 16:
+                if settings.ais_line and row >= 3:
+                    value = all_ones
+                elif row == 0 and word < 16:
                     value = a1_word
                 elif row == 0 and word < 32:
                     value = a2_word
@@ -250,6 +254,8 @@
                 if value is None:
                     underruns += 1
                     value = all_ones
+                if settings.ais_line:
+                    value = all_ones
                 words[index] = value & MASK384
 
         # B2 before scrambling
@@ -310,6 +316,10 @@
 the next enabled frame runs the start sequence (B1 and B2 from zero). A Frame
 holds words (line_data), line_fp, page, b1 and b2_groups.
 
+With ais_line set (CONTROL bit 6) a frame sends line AIS: rows 4 to 9 of the
+transport overhead and every SPE slot are all ones before scrambling, and the
+SPE words are still taken from spe_words.
+
 Run alone, this prints the first keystream bytes. model/workload.py runs the
 sustained workload and prints its digests."""
 
diff -ru a/model/workload.py b/model/workload.py
--- a/model/workload.py
+++ b/model/workload.py
@@ -11,6 +11,7 @@
 TEMPLATE_SEED = 0x5450_0000_0000_0000
 SPE_SEED = 0x5350_0000_0000_0000
 CONTROL = 0x7                               # tx_enable, scramble_enable, page_mode
+AIS_CONTROL = 0x47                          # the same with ais_line
 MASK = 0x0
 
 
@@ -38,12 +39,24 @@
         count += 1
 
 
-def workload_frames(count, corrupt=False):
+# The bench's +ais=FIRST:COUNT sends line AIS in frames FIRST to FIRST + COUNT - 1.
+def ais_frames(plusargs):
+    frames = set()
+    for text in plusargs:
+        if text.startswith("+ais="):
+            first, _, count = text[len("+ais="):].partition(":")
+            frames = set(range(int(first), int(first) + int(count)))
+    return frames
+
+
+def workload_frames(count, corrupt=False, plusargs=()):
     model = Model(workload_template())
     spe = workload_spe(corrupt)
     settings = Settings.from_registers(CONTROL, MASK)
-    for _ in range(count):
-        yield model.run_frame(settings, spe)
+    ais_settings = Settings.from_registers(AIS_CONTROL, MASK)
+    ais = ais_frames(plusargs)
+    for number in range(count):
+        yield model.run_frame(ais_settings if number in ais else settings, spe)
 
 
 def parse_range(text):
@@ -57,13 +70,16 @@
                     "for each frame, as the testbench does in its +test=workload run.",
         epilog="Examples: python3 model/workload.py; python3 model/workload.py --frames 4; "
                "python3 model/workload.py --dump 1 --words 5760:5775 (frame 1, row 5 words 0 to 15; "
-               "index = row index * 1440 + word).")
+               "index = row index * 1440 + word); python3 model/workload.py --frames 4 --plusargs +ais=1:2 "
+               "(line AIS in frames 1 and 2).")
     parser.add_argument("--frames", type=int, default=3, help="frames to run (default 3)")
     parser.add_argument("--dump", type=int, metavar="FRAME", help="print line words of this frame")
     parser.add_argument("--words", default="0:47", metavar="FIRST:LAST",
                         help="word indices within the frame for --dump (default 0:47)")
     parser.add_argument("--corrupt", action="store_true",
                         help="flip bit 0 of the first SPE word, to show that a compare fails")
+    parser.add_argument("--plusargs", nargs="*", default=[], metavar="PLUSARG",
+                        help="the bench's workload plusargs, of which +ais=FIRST:COUNT is read")
     arguments = parser.parse_args()
 
     frames = arguments.frames
@@ -71,7 +87,7 @@
         frames = max(frames, arguments.dump + 1)
 
     start = time.time()
-    for frame in workload_frames(frames, arguments.corrupt):
+    for frame in workload_frames(frames, arguments.corrupt, arguments.plusargs):
         print("DIGEST %d %016x" % (frame.number, frame.digest()))
         if frame.number == arguments.dump:
             first, last = parse_range(arguments.words)
