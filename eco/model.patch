--- a/model/chest_model.py
+++ b/model/chest_model.py
@@ -220,7 +220,7 @@
 
 
 # DENOISE
-def denoise(taps_i, taps_q, profile, profile_valid, alpha, s, xshift, thresh):
+def denoise(taps_i, taps_q, profile, profile_valid, alpha, s, xshift, thresh, keep_all=False):
     power = (taps_i.astype(object) ** 2 + taps_q.astype(object) ** 2).sum(axis=0)
     power = [min(int(v), (1 << 32) - 1) for v in power]
     if profile_valid:
@@ -238,6 +238,9 @@
             raise ModelError("noise floor above 28 bits")
         floor.append(level)
     mask = np.array(keep, dtype=bool)
+    if keep_all:
+        # KEEP_ALL replaces the keep decision only, the profile and the floor are formed as before
+        mask[:] = True
     kept_i = np.where(mask, taps_i, 0)
     kept_q = np.where(mask, taps_q, 0)
     pair_i = np.zeros_like(taps_i)
@@ -315,6 +318,7 @@
 REG_DOPPLER = 0x0018
 REG_GAP_LIMIT = 0x001C
 REG_COMMIT = 0x0020
+REG_TAPS_KEPT = 0x0024
 REG_TH_LAG1 = 0x0040
 REG_TH_LAG2 = 0x0060
 REG_TH_LAG3 = 0x0080
@@ -331,6 +335,7 @@
 STATUS_RESTART_GAP = 1 << 4
 STATUS_RESTART_BIT = 1 << 5
 STATUS_BUSY = 1 << 8
+TAPS_KEPT_VALID = 1 << 16
 
 
 def default_settings():
@@ -340,6 +345,7 @@
         "s": 5,
         "xshift": 11,
         "thresh": 48,
+        "keep_all": 0,
         "default_class": 0,
         "gap_limit": 0x200000,
         "th": [[32768 - 2048 * (i + 1) for i in range(15)] for _ in range(3)],
@@ -354,7 +360,7 @@
 
 def encode_denoise(settings):
     return (settings["alpha"] | ((settings["s"]) << 4) | (settings["xshift"] << 8)
-            | (settings["thresh"] << 16))
+            | (settings["thresh"] << 16) | (settings["keep_all"] << 24))
 
 
 # EVENTS
@@ -456,6 +462,8 @@
         self.wien_addr = 0
         self.wien_hold = 0
         self.prof_addr = 0
+        self.taps_kept = 0
+        self.taps_kept_before = 0
         self.depth = 0
         self.class_last = 0
         self.class_valid = False
@@ -627,8 +635,10 @@
             raise ModelError("profile valid but unknown")
         b_i, b_q, new_profile, mask, floor = denoise(
             taps_i, taps_q, profile, self.profile_valid, context["alpha"], context["s"],
-            context["xshift"], context["thresh"])
+            context["xshift"], context["thresh"], context["keep_all"])
         self.profile = new_profile
+        self.taps_kept_before = self.taps_kept
+        self.taps_kept = int(mask.sum()) | TAPS_KEPT_VALID
         self.profile_valid = True
         h_i, h_q = transform(b_i, b_q, inverse=False)
         h_i = h_i[:, :NUM_PILOTS].copy()
@@ -695,6 +705,7 @@
         self.log.append({"segment": self.segment, "tag": symbol.tag, "depth": symbol.depth,
                          "lag": symbol.lag, "class": klass, "causes": symbol.causes,
                          "restart": symbol.restart, "kept": int(mask.sum()),
+                         "keep_all": context["keep_all"],
                          "words": [a for a, _ in weights_used], "corr": corr, "power": power})
         self.hist[slot] = {"i": h_i, "q": h_q, "grid": grid(symbol.tag), "tag": symbol.tag}
         self.hist_slot = (slot + 1) % 3
@@ -745,6 +756,7 @@
             staged["s"] = 4 + ((data >> 4) & 3)
             staged["xshift"] = (data >> 8) & 15
             staged["thresh"] = (data >> 16) & 0xFF
+            staged["keep_all"] = (data >> 24) & 1
         elif addr == REG_DOPPLER:
             staged["default_class"] = data & 15
         elif addr == REG_GAP_LIMIT:
@@ -803,6 +815,13 @@
             return staged["default_class"], full
         if addr == REG_GAP_LIMIT:
             return staged["gap_limit"], full
+        if addr == REG_TAPS_KEPT:
+            # until the next first pilot or drain the latest closed symbol's pass may still run,
+            # and a read returns the count before or after it
+            mask = full
+            if self.pre_doppler:
+                mask &= ~(self.taps_kept ^ self.taps_kept_before)
+            return self.taps_kept, mask
         if REG_TH_LAG1 <= addr < REG_TH_LAG3 + 32 and addr % 4 == 0:
             lag = (addr - REG_TH_LAG1) // 32
             index = ((addr - REG_TH_LAG1) % 32) // 4
@@ -899,9 +918,9 @@
         "area %d depth %d lag %d restart %d causes 0x%02x hist_slot %d" % (
             trace["area"], trace["depth"], trace["lag"], trace["restart"], trace["causes"],
             trace["hist_slot"]),
-        "alpha %d s %d xshift %d thresh %d default_class %d" % (
+        "alpha %d s %d xshift %d thresh %d keep_all %d default_class %d" % (
             context["alpha"], context["s"], context["xshift"], context["thresh"],
-            context["default_class"]),
+            context["keep_all"], context["default_class"]),
         "kept_taps %d" % int(trace["mask"].sum()),
     ]
     if trace["lag"]:
--- a/model/gen_cases.py
+++ b/model/gen_cases.py
@@ -13,6 +13,7 @@
 SYMBOL_S = 1.0 / 12000
 FULL = 0xFFFFFFFF
 CFG_CYCLES = 120
+DATA_MASK = (1 << (32 * CHAINS)) - 1
 
 
 # CHANNEL
@@ -26,8 +27,9 @@
         if gains is None:
             gains = (rng.normal(size=shape) + 1j * rng.normal(size=shape)) / np.sqrt(2)
         else:
-            # given directions, scaled to the stated powers
-            gains = np.array(gains, dtype=complex) / np.abs(gains)
+            # given directions, one row a chain, scaled to the stated powers
+            gains = np.array(gains, dtype=complex)[:chains]
+            gains = gains / np.abs(gains)
         self.gains = gains * np.sqrt(powers) * rms
         if angles is None:
             angles = rng.uniform(0, 2 * np.pi, size=shape)
@@ -96,6 +98,7 @@
         self.last_slot = None
         self.segment = 0
         self.samples = {}
+        self.distinct_counts = False
 
     def add(self, event):
         self.events.append(event)
@@ -103,8 +106,11 @@
     def write(self, addr, data):
         self.add((cm.EV_WRITE, addr, data & FULL))
 
-    def read(self, addr, mask=None, expected=None):
-        self.add((cm.EV_READ, addr, mask, expected))
+    def read(self, addr, mask=None, expected=None, exact=False):
+        if exact:
+            self.add((cm.EV_READ, addr, mask, expected, True))
+        else:
+            self.add((cm.EV_READ, addr, mask, expected))
 
     def idle(self, cycles):
         self.add((cm.EV_IDLE, cycles))
@@ -124,12 +130,12 @@
         self.segment += 1
 
     def settings(self, area=0, alpha=2, s=5, xshift=11, thresh=48, default_class=0,
-                 gap_limit=0x200000, th=None, commit=True, full=False):
+                 gap_limit=0x200000, th=None, commit=True, full=False, keep_all=0):
         defaults = cm.default_settings()
-        denoise = alpha | (s - 4) << 4 | xshift << 8 | thresh << 16
+        denoise = alpha | (s - 4) << 4 | xshift << 8 | thresh << 16 | keep_all << 24
         if full or area != defaults["area"]:
             self.write(cm.REG_AREA_ID, area)
-        if full or (alpha, s, xshift, thresh) != (2, 5, 11, 48):
+        if full or (alpha, s, xshift, thresh, keep_all) != (2, 5, 11, 48, 0):
             self.write(cm.REG_DENOISE, denoise)
         if full or default_class != 0:
             self.write(cm.REG_DOPPLER, default_class)
@@ -186,7 +192,7 @@
 
     def garbage(self, tag, subcarrier, idle=0):
         data = int(self.rng.integers(0, 1 << 63)) | (int(self.rng.integers(0, 2)) << 63)
-        self.add((cm.EV_PILOT, idle, 0, tag, subcarrier, data))
+        self.add((cm.EV_PILOT, idle, 0, tag, subcarrier, data & DATA_MASK))
 
     # expansion and model runs
     def expand(self, used, ladders=None):
@@ -259,12 +265,22 @@
             discovery = cm.run_events(self.expand({}, ladders), chains=CHAINS, discover=True)
         events = self.expand(discovery.used_words, ladders)
         model = cm.run_events(events, chains=CHAINS)
+        if self.distinct_counts:
+            # until the first reset the bench tells one symbol's TAPS_KEPT from the next only by its value
+            first = [entry for entry in model.log if entry["segment"] == 0]
+            for before, after in zip(first, first[1:]):
+                if before["kept"] == after["kept"]:
+                    raise cm.ModelError("symbols 0x%02x and 0x%02x both keep %d taps"
+                                        % (before["tag"], after["tag"], after["kept"]))
         reads = iter(model.reads)
         final = []
-        for event in events:
+        for index, event in enumerate(events):
             if event[0] == cm.EV_READ:
                 addr, value, mask = next(reads)
                 given = FULL if event[2] is None else event[2]
+                if len(event) > 4 and event[4] and mask & given != given:
+                    raise cm.ModelError("read of 0x%04x at event %d is not exact (mask 0x%08x)"
+                                        % (addr, index, mask & given))
                 final.append((cm.EV_READ, addr, mask & given, value & mask & given))
             else:
                 final.append(event)
@@ -356,7 +372,7 @@
     scenario.symbol(cm.make_tag(10, 2), channel, count=300)
     scenario.symbol(cm.make_tag(11, 0), channel, count=200)
     # abandoned by a wrong symbol tag on the right subcarrier
-    scenario.add((cm.EV_PILOT, 0, 0, cm.make_tag(11, 1), 2 * 200 + 1, 0x1234567812345678))
+    scenario.add((cm.EV_PILOT, 0, 0, cm.make_tag(11, 1), 2 * 200 + 1, 0x1234567812345678 & DATA_MASK))
     scenario.read(cm.REG_STATUS, mask=0x3F, expected=cm.STATUS_TAG_ERROR | cm.STATUS_RESTART_ERROR)
     scenario.write(cm.REG_STATUS, 0x3F)
     for tag in [cm.make_tag(11, 4), cm.make_tag(12, 2), cm.make_tag(13, 0)]:
@@ -511,9 +527,10 @@
     scenario.read(cm.REG_STATUS, expected=0)
     scenario.read(cm.REG_STATE)
     # profile taps above 2^26 in lanes 2 and 3: paths on taps 10 and 15, loaded without averaging
-    # after the restart of a non-successor, and both words read back tap by tap
-    strong = Channel(scenario.rng, [10 / 30.72, 15 / 30.72], [0, -1.5], 0.0, rms=22000.0, snr_db=40.0,
-                     gains=[[1, 1j], [1j, -1]])
+    # after the restart of a non-successor, and both words read back tap by tap. One chain gives half
+    # the power, so its pilots are driven into clipping to keep both taps above 2^26.
+    strong = Channel(scenario.rng, [10 / 30.72, 15 / 30.72], [0, -1.5], 0.0, rms=22000.0 if CHAINS == 2 else 40000.0,
+                     snr_db=40.0, gains=[[1, 1j], [1j, -1]])
     scenario.symbol(cm.make_tag(12, 2), strong)
     scenario.drain()
     for tap in range(8, 16):
@@ -651,6 +668,18 @@
     scenario.core_reset()
     scenario.read(cm.REG_DENOISE, expected=cm.encode_denoise(cm.default_settings()))
     program()
+    # both resets in the last sweep of one symbol while the next one's pilots are taken
+    scenario.symbol(cm.make_tag(6, 2), channel)
+    scenario.symbol(cm.make_tag(7, 0), channel, count=300)
+    scenario.both_reset()
+    scenario.read(cm.REG_STATUS, expected=0)
+    program()
+    # both resets in the transforms
+    scenario.symbol(cm.make_tag(6, 2), channel)
+    scenario.idle(3000)
+    scenario.both_reset()
+    scenario.read(cm.REG_AREA_ID, expected=0)
+    program()
     scenario.symbol(cm.make_tag(8, 2), channel)
     scenario.symbol(cm.make_tag(9, 0), channel)
     scenario.drain()
@@ -714,8 +743,221 @@
     return scenario
 
 
+# RELEASE 1.1 RUNS
+def denoise_word(alpha=2, s=5, xshift=11, thresh=48, keep_all=0):
+    return cm.encode_denoise({"alpha": alpha, "s": s, "xshift": xshift, "thresh": thresh, "keep_all": keep_all})
+
+
+def white_samples(rng, scale=12000.0):
+    x_i = np.round(rng.normal(scale=scale, size=(CHAINS, cm.NUM_PILOTS))).astype(np.int64)
+    x_q = np.round(rng.normal(scale=scale, size=(CHAINS, cm.NUM_PILOTS))).astype(np.int64)
+    return np.clip(x_i, -32768, 32767), np.clip(x_q, -32768, 32767)
+
+
+def read_profile(scenario, taps):
+    for tap in taps:
+        scenario.write(cm.REG_PROF_ADDR, tap)
+        scenario.read(cm.REG_PROF_DATA)
+
+
+def keep_all_part(scenario):
+    th1 = [32768 - 400 * (i + 1) for i in range(15)]
+    th2 = [32768 - 800 * (i + 1) for i in range(15)]
+    scenario.settings(area=41, keep_all=1, th=[th1, th2, None])
+    scenario.read(cm.REG_DENOISE, expected=denoise_word(keep_all=1))
+    scenario.program_weights()
+    channel = typical_channel(scenario.rng, doppler_hz=150.0)
+    for tag in subframe_tags(4) + subframe_tags(6):
+        scenario.symbol(tag, channel)
+    scenario.drain()
+    scenario.read(cm.REG_TAPS_KEPT, expected=cm.TAPS_KEPT_VALID | cm.POINTS, exact=True)
+    read_profile(scenario, [0, 1, 6, 37, 300, 1023])
+    scenario.read(cm.REG_STATE)
+    scenario.read(cm.REG_STATUS, expected=0)
+
+
+def keep_switch_part(scenario):
+    scenario.settings(area=52)
+    scenario.program_weights()
+    channel = typical_channel(scenario.rng, doppler_hz=120.0)
+    tags = subframe_tags(8) + subframe_tags(10)
+    masked = denoise_word()
+    keep = denoise_word(keep_all=1)
+    scenario.symbol(tags[0], channel)
+    # COMMIT in the ingress of a symbol: the copy waits, the next symbol keeps every tap
+    scenario.symbol(tags[1], channel, count=300)
+    scenario.write(cm.REG_DENOISE, keep)
+    scenario.write(cm.REG_COMMIT, 1)
+    scenario.read(cm.REG_DENOISE, expected=keep)
+    scenario.resume(tags[1], 300)
+    scenario.symbol(tags[2], channel, count=300)
+    scenario.read(cm.REG_TAPS_KEPT, exact=True)
+    scenario.resume(tags[2], 300)
+    # COMMITs toggling KEEP_ALL through the transforms and denoise pass of tags[2]; the last
+    # one clears it for tags[3]
+    for step in range(24):
+        scenario.write(cm.REG_DENOISE, masked if step % 2 else keep)
+        scenario.write(cm.REG_COMMIT, 1)
+    scenario.symbol(tags[3], channel, count=300)
+    scenario.read(cm.REG_TAPS_KEPT, expected=cm.TAPS_KEPT_VALID | cm.POINTS, exact=True)
+    scenario.resume(tags[3], 300)
+    # COMMIT in the output pass of tags[3], which copies at once
+    scenario.idle(10000)
+    scenario.write(cm.REG_DENOISE, keep)
+    scenario.write(cm.REG_COMMIT, 1)
+    scenario.symbol(tags[4], channel, count=300)
+    scenario.read(cm.REG_TAPS_KEPT, exact=True)
+    scenario.write(cm.REG_DENOISE, masked)
+    scenario.write(cm.REG_COMMIT, 1)
+    scenario.resume(tags[4], 300)
+    scenario.symbol(tags[5], channel, count=300)
+    scenario.read(cm.REG_TAPS_KEPT, expected=cm.TAPS_KEPT_VALID | cm.POINTS, exact=True)
+    scenario.resume(tags[5], 300)
+    scenario.drain()
+    scenario.read(cm.REG_TAPS_KEPT, exact=True)
+    read_profile(scenario, [0, 2, 9, 511, 1022])
+    scenario.read(cm.REG_STATE)
+    scenario.read(cm.REG_STATUS, expected=0)
+
+
+def taps_kept_part(scenario):
+    # Settings for the next symbol are committed in the passes of the current one, and the
+    # counts of consecutive symbols differ.
+    scenario.settings(area=88)
+    scenario.program_weights()
+    channel = typical_channel(scenario.rng, doppler_hz=100.0)
+    zeros = np.zeros((CHAINS, cm.NUM_PILOTS), dtype=np.int64)
+    plan = [
+        (denoise_word(), None),
+        (denoise_word(thresh=24), None),
+        (denoise_word(alpha=0, keep_all=1), (zeros, zeros)),
+        (denoise_word(alpha=0), (zeros, zeros)),
+        (denoise_word(), None),
+        (denoise_word(xshift=0, thresh=0), white_samples(scenario.rng)),
+        (denoise_word(s=4, thresh=255), None),
+    ]
+    tags = subframe_tags(12) + subframe_tags(14) + subframe_tags(16, 1)
+    for index, (tag, (_, samples)) in enumerate(zip(tags, plan)):
+        scenario.symbol(tag, channel, count=300, samples=samples)
+        scenario.read(cm.REG_TAPS_KEPT, exact=True)
+        scenario.resume(tag, 300)
+        if index + 1 < len(plan):
+            scenario.write(cm.REG_DENOISE, plan[index + 1][0])
+            scenario.write(cm.REG_COMMIT, 1)
+    scenario.drain()
+    scenario.read(cm.REG_TAPS_KEPT, exact=True)
+    scenario.read(cm.REG_STATE)
+
+
+def taps_reset_part(scenario):
+    channel = typical_channel(scenario.rng, doppler_hz=80.0)
+
+    def program():
+        scenario.settings(area=66)
+        scenario.program_weights()
+    program()
+    scenario.symbol(cm.make_tag(0, 2), channel)
+    scenario.drain()
+    scenario.read(cm.REG_TAPS_KEPT, exact=True)
+    # core reset in the denoise pass, by the cycle budget
+    scenario.symbol(cm.make_tag(1, 0), channel)
+    scenario.idle(3200)
+    scenario.core_reset()
+    scenario.read(cm.REG_TAPS_KEPT, expected=0, exact=True)
+    scenario.idle(6000)
+    scenario.read(cm.REG_TAPS_KEPT, expected=0, exact=True)
+    program()
+    scenario.symbol(cm.make_tag(4, 2), channel, count=300)
+    scenario.read(cm.REG_TAPS_KEPT, expected=0, exact=True)
+    scenario.resume(cm.make_tag(4, 2), 300)
+    scenario.drain()
+    scenario.read(cm.REG_TAPS_KEPT, exact=True)
+    # core reset in the output pass, after the count has changed
+    scenario.symbol(cm.make_tag(5, 0), channel)
+    scenario.idle(9000)
+    scenario.core_reset()
+    scenario.read(cm.REG_TAPS_KEPT, expected=0, exact=True)
+    program()
+    scenario.symbol(cm.make_tag(8, 2), channel)
+    scenario.drain()
+    scenario.read(cm.REG_TAPS_KEPT, exact=True)
+    # restart from CTRL.RESTART at the next first pilot
+    scenario.write(cm.REG_CTRL, 1)
+    scenario.symbol(cm.make_tag(9, 0), channel, count=1)
+    scenario.read(cm.REG_TAPS_KEPT, exact=True)
+    scenario.read(cm.REG_STATUS, mask=0x3F, expected=cm.STATUS_RESTART_BIT)
+    scenario.read(cm.REG_STATE, mask=0x3, expected=0)
+    scenario.resume(cm.make_tag(9, 0), 1)
+    scenario.drain()
+    scenario.read(cm.REG_TAPS_KEPT, exact=True)
+    scenario.write(cm.REG_STATUS, 0x3F)
+    # abandoned symbol, then a restart for its tag error
+    scenario.symbol(cm.make_tag(9, 4), channel, count=300)
+    scenario.garbage(cm.make_tag(9, 5), 2 * 300)
+    scenario.read(cm.REG_TAPS_KEPT, exact=True)
+    scenario.read(cm.REG_STATUS, mask=0x3F, expected=cm.STATUS_TAG_ERROR)
+    scenario.symbol(cm.make_tag(10, 2), channel, count=1)
+    scenario.read(cm.REG_TAPS_KEPT, exact=True)
+    scenario.read(cm.REG_STATUS, mask=0x3F, expected=cm.STATUS_TAG_ERROR | cm.STATUS_RESTART_ERROR)
+    scenario.resume(cm.make_tag(10, 2), 1)
+    scenario.drain()
+    scenario.read(cm.REG_TAPS_KEPT, exact=True)
+    scenario.read(cm.REG_STATE)
+
+
+# Bit 31 of COMMIT is not defined. The bench races a COMMIT written with it against the first pilot
+# next to it in the events: written after the pilot, the pilot goes in the cycle of the copy.
+RACE_COMMIT = 0x80000001
+
+
+def commit_race_part(scenario):
+    # A first pilot in the cycle of the copy opens its window, so its symbol keeps the old set and
+    # the next symbol takes the new one. Each COMMIT changes every staged field that the symbol
+    # uses, so a symbol that took part of the update cannot match the model.
+    th_b = [60000 - 3000 * i for i in range(15)]
+    set_a = dict(area=71, alpha=1, s=5, xshift=10, thresh=40, default_class=2)
+    set_b = dict(area=72, alpha=3, s=6, xshift=11, thresh=56, keep_all=1, default_class=6, th=[th_b, th_b, th_b])
+    set_c = dict(area=72, alpha=0, s=4, xshift=9, thresh=64, default_class=11,
+                 th=[[65535 - i for i in range(15)], th_b, th_b])
+    scenario.settings(full=True, **set_a)
+    scenario.program_weights()
+    channel = typical_channel(scenario.rng, doppler_hz=130.0)
+    tags = subframe_tags(2) + subframe_tags(4)
+    scenario.symbol(tags[0], channel)
+    # pilot in the cycle of the copy: tags[1] keeps set A, tags[2] restarts with set B's area
+    scenario.settings(full=True, commit=False, **set_b)
+    scenario.symbol(tags[1], channel, count=1, area=set_a["area"])
+    scenario.write(cm.REG_COMMIT, RACE_COMMIT)
+    scenario.resume(tags[1], 1)
+    scenario.read(cm.REG_STATUS)
+    scenario.symbol(tags[2], channel)
+    scenario.read(cm.REG_STATUS)
+    scenario.write(cm.REG_STATUS, 0x3F)
+    # pilot a cycle after the copy: tags[3] takes set C, with its lag-1 thresholds
+    scenario.settings(full=True, commit=False, **set_c)
+    scenario.write(cm.REG_COMMIT, RACE_COMMIT)
+    scenario.symbol(tags[3], channel)
+    scenario.read(cm.REG_STATUS)
+    for tag in tags[4:]:
+        scenario.symbol(tag, channel)
+    scenario.drain()
+    scenario.read(cm.REG_TAPS_KEPT, exact=True)
+    scenario.read(cm.REG_STATE)
+
+
+def run_keep_taps():
+    # The bench reads TAPS_KEPT in the background until the first reset, so the counts part
+    # comes first. Each part ends drained, and a core reset separates the parts.
+    scenario = Scenario("keep_taps", 112)
+    scenario.distinct_counts = True
+    for part in (taps_kept_part, taps_reset_part, keep_switch_part, keep_all_part, commit_race_part):
+        if part is not taps_kept_part:
+            scenario.core_reset()
+        part(scenario)
+    return scenario
+
 RUNS = [run_workload, run_stall, run_tags, run_restart, run_regs, run_doppler, run_extreme,
-        run_core_reset, run_cfg_reset, run_reset_min, run_reset_xfer]
+        run_core_reset, run_cfg_reset, run_reset_min, run_reset_xfer, run_keep_taps]
 
 
 def main(argv=None):
--- a/model/test_model.py
+++ b/model/test_model.py
@@ -227,12 +227,119 @@
     word = model.wien[model.log[0]["words"][0]]
     gain = sum(cm.split_word(word)[:1]) / 16384 / np.sqrt(2)
     out = np.array([[complex(*cm.unpack_sample((e[6] >> (32 * c)) & 0xFFFFFFFF))
-                     for c in range(2)] for e in model.estimates[:cm.NUM_SUBCARRIERS]]).T
+                     for c in range(gc.CHAINS)] for e in model.estimates[:cm.NUM_SUBCARRIERS]]).T
     ratio = out / h
     assert np.abs(np.median(ratio.real, axis=1) - gain).max() < 0.005
     assert np.percentile(np.abs(ratio - gain), 95) < 0.05
 
 
+# KEEP_ALL AND TAPS_KEPT
+FULL = 0xFFFFFFFF
+
+
+def send_symbol(model, tag, samples=None, count=cm.NUM_PILOTS, start=0):
+    for m in range(start, count):
+        data = 0
+        if samples is not None:
+            data = cm.pack_sample(samples[0][0, m], samples[1][0, m])
+            data |= cm.pack_sample(samples[0][1, m], samples[1][1, m]) << 32
+        model.pilot(tag, 2 * m + cm.grid(tag), data, int(m == cm.NUM_PILOTS - 1))
+
+
+def noise_samples(seed):
+    rng = np.random.default_rng(seed)
+    return random_samples(rng, 3000, cm.NUM_PILOTS), random_samples(rng, 3000, cm.NUM_PILOTS)
+
+
+def test_keep_all_register():
+    model = cm.ChestModel()
+    assert model.read(cm.REG_DENOISE) == (0x00300B52, FULL)
+    model.write(cm.REG_DENOISE, 0xFFFF0F30)
+    assert model.read(cm.REG_DENOISE)[0] == 0x01FF0F70
+    assert model.staged["keep_all"] == 1 and model.active["keep_all"] == 0
+    model.write(cm.REG_COMMIT, 1)
+    assert model.active["keep_all"] == 1
+    model.write(cm.REG_DENOISE, 0xFEFF0F30)
+    assert model.read(cm.REG_DENOISE)[0] == 0x00FF0F70
+    model.write(cm.REG_DENOISE, 0x01000000)
+    model.step((cm.EV_CORE_RESET, 40))
+    assert model.read(cm.REG_DENOISE)[0] == 0x00300B52 and model.active["keep_all"] == 0
+
+
+def test_keep_all_keeps_every_tap():
+    rng = np.random.default_rng(11)
+    taps_i, taps_q = random_samples(rng, 40), random_samples(rng, 40)
+    taps_i[:, 500:] //= 20
+    taps_q[:, 500:] //= 20
+    old = np.full(cm.POINTS, 3000, dtype=np.int64)
+    masked = cm.denoise(taps_i, taps_q, old, True, 2, 5, 0, 48)
+    kept = cm.denoise(taps_i, taps_q, old, True, 2, 5, 0, 48, keep_all=True)
+    assert 0 < masked[3].sum() < cm.POINTS and kept[3].all()
+    assert (kept[2] == masked[2]).all() and (kept[4] == masked[4]).all()
+    assert (kept[0] == bit_reversed(taps_i)).all() and (kept[1] == bit_reversed(taps_q)).all()
+
+
+def test_keep_all_follows_commit_and_context():
+    model = cm.ChestModel()
+    model.wien = [0x1000] * 256
+    tags = gc.subframe_tags(0)
+    send_symbol(model, tags[0], noise_samples(1))
+    send_symbol(model, tags[1], noise_samples(2), count=300)
+    # committed in the ingress of tags[1], so only tags[2] keeps every tap
+    model.write(cm.REG_DENOISE, 0x01300B52)
+    model.write(cm.REG_COMMIT, 1)
+    assert model.active["keep_all"] == 0
+    send_symbol(model, tags[1], noise_samples(2), start=300)
+    send_symbol(model, tags[2], noise_samples(3))
+    assert [entry["keep_all"] for entry in model.log] == [0, 0, 1]
+    assert model.log[1]["kept"] < cm.POINTS and model.log[2]["kept"] == cm.POINTS
+
+    # the profile does not depend on KEEP_ALL
+    plain = cm.ChestModel()
+    plain.wien = [0x1000] * 256
+    for tag, seed in zip(tags, (1, 2, 3)):
+        send_symbol(plain, tag, noise_samples(seed))
+    assert (plain.profile == model.profile).all()
+    assert plain.log[2]["kept"] < cm.POINTS
+
+
+def test_taps_kept():
+    model = cm.ChestModel()
+    model.wien = [0x1000] * 256
+    assert model.read(cm.REG_TAPS_KEPT) == (0, FULL)
+    send_symbol(model, cm.make_tag(0, 2), noise_samples(4))
+    count = model.log[-1]["kept"]
+    assert 0 < count < cm.POINTS
+    # the pass may still run until the next first pilot, so only bits equal before and after are certain
+    value, mask = model.read(cm.REG_TAPS_KEPT)
+    assert value == cm.TAPS_KEPT_VALID | count and mask == FULL & ~value
+
+    # a restart keeps the count, and a symbol with no power keeps no tap
+    model.write(cm.REG_CTRL, 1)
+    send_symbol(model, cm.make_tag(1, 0), count=1)
+    assert model.status & cm.STATUS_RESTART_BIT
+    assert model.read(cm.REG_TAPS_KEPT) == (cm.TAPS_KEPT_VALID | count, FULL)
+    send_symbol(model, cm.make_tag(1, 0), start=1)
+    model.step((cm.EV_DRAIN,))
+    assert model.read(cm.REG_TAPS_KEPT) == (cm.TAPS_KEPT_VALID, FULL)
+
+    # an abandoned symbol leaves it, KEEP_ALL gives 1,024
+    send_symbol(model, cm.make_tag(1, 4), noise_samples(5), count=200)
+    model.pilot(cm.make_tag(1, 5), 400, 0)
+    assert model.open is None and model.read(cm.REG_TAPS_KEPT) == (cm.TAPS_KEPT_VALID, FULL)
+    model.write(cm.REG_DENOISE, 0x01300B52)
+    model.write(cm.REG_COMMIT, 1)
+    send_symbol(model, cm.make_tag(2, 2), noise_samples(6))
+    model.step((cm.EV_DRAIN,))
+    assert model.read(cm.REG_TAPS_KEPT) == (cm.TAPS_KEPT_VALID | cm.POINTS, FULL)
+
+    # only a core reset clears it
+    model.step((cm.EV_CFG_RESET, 40))
+    assert model.read(cm.REG_TAPS_KEPT)[0] == cm.TAPS_KEPT_VALID | cm.POINTS
+    model.step((cm.EV_CORE_RESET, 40))
+    assert model.read(cm.REG_TAPS_KEPT) == (0, FULL)
+
+
 # GENERATED CASES
 def test_cases_are_reproducible(tmp_path):
     gc.main(["--out", str(tmp_path)])
@@ -248,6 +355,6 @@
     events = [cm.decode_event(line) for line in cm.read_hex(os.path.join(folder, "events.hex"))]
     for line in cm.read_hex(os.path.join(folder, "events.hex")):
         assert len(line) == 32
-    model = cm.run_events(events)
+    model = cm.run_events(events, chains=gc.CHAINS)
     expected = cm.read_hex(os.path.join(folder, "expect.hex"))
     assert [cm.encode_estimate(e) for e in model.estimates] == expected
