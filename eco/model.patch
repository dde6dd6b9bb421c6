diff --git a/model/dhp_model.py b/model/dhp_model.py
index 901921d..4bfc862 100644
--- a/model/dhp_model.py
+++ b/model/dhp_model.py
@@ -384,21 +384,38 @@ class LinkEncoder:
         return [self.beat(characters) for characters in beats]
 
 
-def link_symbols(frames, idle=1):
-    """Symbols per beat for a list of frame byte strings, with idle beats around each."""
+# A receiver takes a lane's alignment as valid after this many K28.5 in a row, so the link sends
+# as many idle beats after any reset before a frame starts.
+ALIGN_BEATS = 4
+
+
+def link_symbols(frames, idle=1, lead=None):
+    """Symbols per beat for a list of frame byte strings, with idle beats around each.
+
+    lead is the number of idle beats before the first frame, idle by default.
+    """
     encoder = LinkEncoder()
-    beats = [list(IDLE_BEAT)] * idle
+    beats = [list(IDLE_BEAT)] * (idle if lead is None else lead)
     for data in frames:
         beats += frame_beats(data) + [list(IDLE_BEAT)] * idle
     return encoder.beats(beats)
 
 
+def link_symbols_after_reset(frames, idle=1):
+    """The beats that follow a reset of the link, when the frames wait from its end."""
+    return link_symbols(frames, idle, lead=ALIGN_BEATS)
+
+
 class LinkError(Exception):
     pass
 
 
-def decode_link(symbol_beats):
-    """Frames received from beats of six 10-bit symbols: a list of (header, payload, crc ok)."""
+def decode_link(symbol_beats, align=0):
+    """Frames received from beats of six 10-bit symbols: a list of (header, payload, crc ok).
+
+    With align, the symbols start at a reset and the first frame must follow at least that
+    many idle beats, as the receiver needs them to align.
+    """
     decoders = [codec.Decoder() for _ in range(LANES)]
     characters = []
     for beat in symbol_beats:
@@ -419,6 +436,8 @@ def decode_link(symbol_beats):
             continue
         if beat != START_BEAT:
             raise LinkError("beat %d is neither idle nor a frame start" % (position - 1))
+        if not frames and position - 1 < align:
+            raise LinkError("frame start after %d idle beats" % (position - 1))
         data = []
         length = None
         while length is None or len(data) < length:
@@ -697,13 +716,13 @@ REGISTERS = {
     "CMD_PHASE": 0x05, "FRAMES": 0x06, "BAD_ROWS": 0x07, "EXTRA_ROWS": 0x08,
     "SHORT_FRAMES": 0x09, "TRIGGERS": 0x0A, "MISSES": 0x0B, "OVERRUNS": 0x0C,
     "CMD_ERRORS": 0x0D, "PED_REJECTS": 0x0E, "LINK_DISCARDS": 0x0F, "SCRATCH": 0x10,
-    "LAST_MEDIAN": 0x11, "BIST_FAIL": 0x12,
+    "LAST_MEDIAN": 0x11, "BIST_FAIL": 0x12, "BIST_REFUSALS": 0x13,
 }
 COUNTERS = {
     "FRAMES": "frames", "BAD_ROWS": "bad_rows", "EXTRA_ROWS": "extra_rows",
     "SHORT_FRAMES": "short_frames", "TRIGGERS": "triggers", "MISSES": "misses",
     "OVERRUNS": "overruns", "CMD_ERRORS": "cmd_errors", "PED_REJECTS": "ped_rejects",
-    "LINK_DISCARDS": "link_discards",
+    "LINK_DISCARDS": "link_discards", "BIST_REFUSALS": "bist_refusals",
 }
 
 
@@ -713,7 +732,9 @@ class DhpModel:
     """Pedestals, receiver, processing, hit ring, triggers and link frames, without cycle timing.
 
     A trigger's copy decision is taken when trigger() is called, so the caller
-    calls it at the moment the copy would start.
+    calls it at the moment the copy would start. While units_held is set, the
+    BIST hold keeps the functional units in reset: triggers, reads, fills and
+    pedestal row packets are refused and counted in BIST_REFUSALS.
     """
 
     def __init__(self):
@@ -732,6 +753,7 @@ class DhpModel:
         self.readbacks = []
         self.records = []
         self.command_decoder = CommandDecoder()
+        self.units_held = False
 
     # pedestals
 
@@ -834,6 +856,9 @@ class DhpModel:
     # command lane
 
     def command(self, bits):
+        if self.units_held:
+            self._command_held(bits)
+            return
         for action in self.command_decoder.feed(bits):
             kind = action[0]
             if kind == "write":
@@ -847,6 +872,19 @@ class DhpModel:
             elif kind == "ped_fill":
                 self.fill_pedestals(action[1])
 
+    def _command_held(self, bits):
+        # symbol by symbol, so that a refused row packet is ignored from the next symbol on
+        for bit in bits:
+            for action in self.command_decoder.feed([bit]):
+                kind = action[0]
+                if kind == "write":
+                    self.write_register(action[1], action[2])
+                elif kind in ("read", "trigger", "ped_fill"):
+                    self.counters["bist_refusals"] += 1
+                elif kind == "ped_word":
+                    self.counters["bist_refusals"] += 1
+                    self.command_decoder.state = "discard"
+
     def sent_frames(self):
         """Byte strings of the read-back frames and the complete data frames, in that order."""
         frames = [frame_bytes(header) for header in self.readbacks]
diff --git a/model/test_dhp_model.py b/model/test_dhp_model.py
index 498130f..1041648 100644
--- a/model/test_dhp_model.py
+++ b/model/test_dhp_model.py
@@ -517,3 +517,41 @@ def test_committed_case_is_current(tmp_path):
     names = ["config.memh", "ped_rows.memh", "pixels.memh", "expected.memh"]
     match, mismatch, errors = filecmp.cmpfiles(committed, directory, names, shallow=False)
     assert match == names, (mismatch, errors)
+
+
+# BIST hold and link resets
+
+def test_commands_refused_under_the_bist_hold():
+    chip = model.DhpModel()
+    chip.fill_pedestals(7)
+    chip.units_held = True
+    packets = [
+        model.read_packet(model.REGISTERS["SCRATCH"]),
+        model.trigger_packet(3),
+        model.pedestal_fill_packet(9),
+        model.pedestal_row_packet(5, [1] * model.CHANNELS),
+        model.write_packet(model.REGISTERS["SCRATCH"], 0x1234),
+    ]
+    chip.command(model.encode_bits(model.command_characters(packets)))
+    assert chip.counter("bist_refusals") == 4
+    assert chip.counter("cmd_errors") == 0
+    assert chip.readbacks == [] and chip.descriptors == []
+    assert chip.pedestals[5] == [7] * model.CHANNELS
+    assert chip.read_register(model.REGISTERS["SCRATCH"]) == 0x1234
+
+    chip.units_held = False
+    chip.command(model.encode_bits(model.command_characters([
+        model.read_packet(model.REGISTERS["BIST_REFUSALS"]),
+        model.write_packet(model.REGISTERS["CONTROL"], 0x0008),
+        model.read_packet(model.REGISTERS["BIST_REFUSALS"]),
+    ])))
+    values = [model.parse_frame_header(header)["value"] for header in chip.readbacks]
+    assert values == [4, 0]
+
+
+def test_link_sends_four_idle_beats_after_a_reset():
+    data = model.frame_bytes(model.readback_header(0x13, 0x0002))
+    frames = model.decode_link(model.link_symbols_after_reset([data]), align=model.ALIGN_BEATS)
+    assert model.parse_frame_header(frames[0][0])["value"] == 2
+    with pytest.raises(model.LinkError):
+        model.decode_link(model.link_symbols([data], idle=1), align=model.ALIGN_BEATS)
