diff -ruN a/model/gen_vectors.py b/model/gen_vectors.py
--- a/model/gen_vectors.py	2026-12-27 16:31:46.115769170 +0000
+++ b/model/gen_vectors.py	2026-12-27 16:36:05.784474698 +0000
@@ -156,8 +156,8 @@
 
 # Case writer
 
-def write_case(directory, name, beats, summary):
-    model = pwu_model.PwuModel()
+def write_case(directory, name, beats, summary, model_columns=pwu_model.COLUMNS):
+    model = pwu_model.PwuModel(model_columns)
     for tdata, tuser, tlast in beats:
         model.feed(tdata, tuser, tlast)
     if model.view_open:
@@ -176,24 +176,26 @@
             handle.write("%017x\n" % ((tuser << 65) | (tlast << 64) | tdata))
         handle.write("%017x\n" % (SENTINEL | error))
 
-    print("  %-12s %6d beats in, %6d beats out, %2d views, status_error %d  (%s)"
-          % (name, len(beats), len(output), model.views_out, error, summary))
+    size = sum(os.path.getsize(os.path.join(directory, name + suffix))
+               for suffix in (".in.hex", ".out.hex"))
+    print("  %-12s %6d beats in, %6d beats out, %2d views, status_error %d, %.2f MB  (%s)"
+          % (name, len(beats), len(output), model.views_out, error, size / 1e6, summary))
     return model
 
 
 # Cases
 
-def case_workload(directory):
+def case_workload(directory, model_columns=pwu_model.COLUMNS):
     generator = random.Random(1001)
     geometry = Geometry(source_distance=204.8, column_pitch=0.2, row_pitch=0.32,
                         columns=512, rows=128)
     beats = geometry_packet(geometry, arm=1, beta0=0.05, tilt=(-0.75, 1.25))
     for _ in range(3):
         beats += view_beats(random_rows(generator, 128, 512))
-    write_case(directory, "workload", beats, "512 x 128, three views")
+    write_case(directory, "workload", beats, "512 x 128, three views", model_columns)
 
 
-def case_stalls(directory):
+def case_stalls(directory, model_columns=pwu_model.COLUMNS):
     generator = random.Random(1002)
     geometry = Geometry(source_distance=400.0, column_pitch=1.6, row_pitch=1.6,
                         columns=64, rows=16)
@@ -208,10 +210,10 @@
                              tilt=(-1.0, 1.5))
     for _ in range(2):
         beats += view_beats(random_rows(generator, 16, 64))
-    write_case(directory, "stalls", beats, "64 x 16, non-arming change after view 3")
+    write_case(directory, "stalls", beats, "64 x 16, non-arming change after view 3", model_columns)
 
 
-def case_tilt(directory):
+def case_tilt(directory, model_columns=pwu_model.COLUMNS):
     generator = random.Random(1003)
     columns, rows = 36, 12
     groups = columns // 4
@@ -266,10 +268,10 @@
     # Exactly +2.0 rows, no slope
     beats += packet(first, 0, 0.0, 1 << 18, 0, table=False)
     beats += view_beats(random_rows(generator, rows, columns))
-    write_case(directory, "tilt", beats, "36 x 12, limits and rejects")
+    write_case(directory, "tilt", beats, "36 x 12, limits and rejects", model_columns)
 
 
-def case_short(directory):
+def case_short(directory, model_columns=pwu_model.COLUMNS):
     generator = random.Random(1004)
     columns, rows = 64, 128
     geometry = Geometry(source_distance=300.0, column_pitch=0.8, row_pitch=0.4,
@@ -321,10 +323,10 @@
 
     # One row too many
     beats += view_beats(random_rows(generator, rows + 1, columns))
-    write_case(directory, "short", beats, "64 x 128, views ending early")
+    write_case(directory, "short", beats, "64 x 128, views ending early", model_columns)
 
 
-def case_small(directory):
+def case_small(directory, model_columns=pwu_model.COLUMNS):
     generator = random.Random(1005)
 
     # 512 x 2, shorter than a Parker pass
@@ -354,10 +356,10 @@
     beats += geometry_packet(geometry, arm=0, gain=1, beta_step=0.05, tilt=(-1.3, 1.9))
     for _ in range(2):
         beats += view_beats(random_rows(generator, 5, 12))
-    write_case(directory, "small", beats, "512 x 2, 4 x 1, 8 x 3, 12 x 5")
+    write_case(directory, "small", beats, "512 x 2, 4 x 1, 8 x 3, 12 x 5", model_columns)
 
 
-def case_unity(directory):
+def case_unity(directory, model_columns=pwu_model.COLUMNS):
     generator = random.Random(1006)
     columns, rows = 16, 8
     geometry = Geometry(source_distance=500.0, column_pitch=2.0, row_pitch=2.0,
@@ -375,27 +377,27 @@
             data = random_rows(generator, rows, columns)
             data[3][7] = value
             beats += view_beats(data)
-    write_case(directory, "unity", beats, "16 x 8, centre pixel at gain 0 and 1")
+    write_case(directory, "unity", beats, "16 x 8, centre pixel at gain 0 and 1", model_columns)
 
 
-def case_reset(directory):
+def case_reset(directory, model_columns=pwu_model.COLUMNS):
     generator = random.Random(1007)
     geometry = Geometry(source_distance=200.0, column_pitch=1.0, row_pitch=1.0,
                         columns=32, rows=4)
     beats = geometry_packet(geometry, arm=1, beta0=0.4, beta_step=0.03, tilt=(0.5, -0.5))
     for _ in range(2):
         beats += view_beats(random_rows(generator, 4, 32))
-    write_case(directory, "reset_post", beats, "32 x 4, traffic after each reset")
+    write_case(directory, "reset_post", beats, "32 x 4, traffic after each reset", model_columns)
 
     other = Geometry(source_distance=90.0, column_pitch=1.0, row_pitch=1.0,
                      columns=32, rows=4, centre_column=20.0)
     beats = geometry_packet(other, arm=1, beta0=0.1, beta_step=0.03, tilt=(-1.0, 1.0))
     for _ in range(2):
         beats += view_beats(random_rows(generator, 4, 32))
-    write_case(directory, "reset_pre", beats, "32 x 4, traffic cut by a reset")
+    write_case(directory, "reset_pre", beats, "32 x 4, traffic cut by a reset", model_columns)
 
 
-def case_packets(directory):
+def case_packets(directory, model_columns=pwu_model.COLUMNS):
     generator = random.Random(1008)
     columns, rows = 32, 4
     first = Geometry(source_distance=150.0, column_pitch=1.0, row_pitch=1.0,
@@ -458,10 +460,10 @@
     packet[-1] = packet[-1][:2] + (0,)
     beats += packet + [beat(0x6666, config=1), beat(0x7777, config=1, last=1)]
     beats += view()
-    write_case(directory, "packets", beats, "32 x 4, packets cut short")
+    write_case(directory, "packets", beats, "32 x 4, packets cut short", model_columns)
 
 
-def case_preload(directory):
+def case_preload(directory, model_columns=pwu_model.COLUMNS):
     generator = random.Random(1009)
     columns, rows = 24, 3
     geometry = Geometry(source_distance=100.0, column_pitch=1.5, row_pitch=1.5,
@@ -495,10 +497,11 @@
     control = 1 | (1 << 1) | (1 << 8) | (0 << 16)
     beats += [beat(control, config=1, first=1, last=1)]
     beats += view()
-    write_case(directory, "preload", beats, "24 x 3, packets before arming, one-beat packet")
+    write_case(directory, "preload", beats, "24 x 3, packets before arming, one-beat packet",
+               model_columns)
 
 
-def case_extra_rows(directory):
+def case_extra_rows(directory, model_columns=pwu_model.COLUMNS):
     generator = random.Random(1010)
     columns, rows = 32, 4
     geometry = Geometry(source_distance=160.0, column_pitch=1.0, row_pitch=1.0,
@@ -521,10 +524,11 @@
 
     # Three rows too many at the end
     beats += view(rows + 3)
-    write_case(directory, "extra_rows", beats, "32 x 4, rows beyond the configured count")
+    write_case(directory, "extra_rows", beats, "32 x 4, rows beyond the configured count",
+               model_columns)
 
 
-def case_extra_rows_cleared(directory):
+def case_extra_rows_cleared(directory, model_columns=pwu_model.COLUMNS):
     generator = random.Random(1011)
     columns, rows = 24, 3
     geometry = Geometry(source_distance=120.0, column_pitch=1.0, row_pitch=1.0,
@@ -547,10 +551,11 @@
     for _ in range(3):
         beats += view(1, 4)
     beats += [beat(pwu_model.pack_samples(random_rows(generator, 1, 4)[0]))]
-    write_case(directory, "extra_rows_cleared", beats, "24 x 3 and 4 x 1, cleared, then one extra beat")
+    write_case(directory, "extra_rows_cleared", beats,
+               "24 x 3 and 4 x 1, cleared, then one extra beat", model_columns)
 
 
-def case_discard_clear(directory):
+def case_discard_clear(directory, model_columns=pwu_model.COLUMNS):
     generator = random.Random(1012)
     columns, rows = 16, 4
     geometry = Geometry(source_distance=140.0, column_pitch=1.0, row_pitch=1.0,
@@ -579,10 +584,11 @@
     # Clean scan that ends with one row too many
     beats += geometry_packet(geometry, arm=1, beta0=0.5, beta_step=0.1, table=False)
     beats += view() + view(rows + 1)
-    write_case(directory, "discard_clear", beats, "16 x 4, discards that keep the flag, extra row last")
+    write_case(directory, "discard_clear", beats,
+               "16 x 4, discards that keep the flag, extra row last", model_columns)
 
 
-def case_discard_quiet(directory):
+def case_discard_quiet(directory, model_columns=pwu_model.COLUMNS):
     generator = random.Random(1013)
     columns, rows = 16, 4
     geometry = Geometry(source_distance=140.0, column_pitch=1.0, row_pitch=1.0,
@@ -613,7 +619,8 @@
     beats += geometry_packet(geometry, arm=0, beta_step=0.12, tilt=(-0.5, 0.5), table=False)
     beats += view(2)[columns // 4:]
     beats += view()
-    write_case(directory, "discard_quiet", beats, "16 x 4, discards that leave the flag clear")
+    write_case(directory, "discard_quiet", beats, "16 x 4, discards that leave the flag clear",
+               model_columns)
 
 
 def random_tilt(generator, groups):
@@ -626,18 +633,23 @@
     return offset, slope
 
 
-def random_size(generator, budget):
-    groups = generator.choice([1, 2, 3, 8, 16, 31, 64, 100, 128])
+RELEASE_GROUPS = [1, 2, 3, 8, 16, 31, 64, 100, 128]
+WIDE_GROUPS = [1, 3, 8, 64, 127, 128, 129, 200, 255, 256]
+
+
+def random_size(generator, budget, choices=RELEASE_GROUPS):
+    groups = generator.choice(choices)
     rows = generator.randint(1, min(128, max(1, budget // groups)))
     return groups, rows
 
 
-def case_random_physical(directory, name, seed, configurations, budget):
+def case_random_physical(directory, name, seed, configurations, budget,
+                         model_columns=pwu_model.COLUMNS, choices=RELEASE_GROUPS):
     generator = random.Random(seed)
     beats = []
     written = 0
     for index in range(configurations):
-        groups, rows = random_size(generator, budget)
+        groups, rows = random_size(generator, budget, choices)
         columns = 4 * groups
         geometry = Geometry(source_distance=generator.uniform(80.0, 800.0),
                             column_pitch=generator.uniform(0.1, 1.0),
@@ -659,10 +671,10 @@
                                table=geometry.table() if table else None)
         for _ in range(generator.randint(3, 5)):
             beats += view_beats(random_rows(generator, rows, columns))
-    write_case(directory, name, beats, "random geometry")
+    write_case(directory, name, beats, "random geometry", model_columns)
 
 
-def case_random_raw(directory, name, seed, configurations, budget):
+def case_random_raw(directory, name, seed, configurations, budget, model_columns=pwu_model.COLUMNS):
     generator = random.Random(seed)
     beats = []
     written = 0
@@ -693,33 +705,324 @@
                 row[:] = [generator.choice([0xFFFF, 0xFFFE, 0x8000, 0x0000, 0x0001])
                           for _ in row]
             beats += view_beats(data)
-    write_case(directory, name, beats, "random register fields")
+    write_case(directory, name, beats, "random register fields", model_columns)
+
+
+# Wide cases of release 1.8
+
+WIDE = pwu_model.WIDE_COLUMNS
+
+
+def case_wide_workload(directory):
+    generator = random.Random(3001)
+    geometry = Geometry(source_distance=204.8, column_pitch=0.2, row_pitch=0.32,
+                        columns=WIDE, rows=128)
+    beats = geometry_packet(geometry, arm=1, beta0=0.05, tilt=(-0.75, 1.25))
+    for _ in range(3):
+        beats += view_beats(random_rows(generator, 128, WIDE))
+    limit = pwu_model.view_cycles_limit(WIDE // 4, 128)
+    write_case(directory, "wide_workload", beats,
+               "1024 x 128, three views, view_cycles at most %d" % limit, WIDE)
+
+
+def parker_terms(beta, scan_end, word):
+    b16 = beta >> 8
+    ra = word & 0xFFFF
+    rb = (word >> 16) & 0xFFFF
+    return (b16 * ra + 512) >> 10, ((scan_end - b16) * rb + 512) >> 10
+
+
+def case_wide_geometry(directory):
+    generator = random.Random(3002)
+    groups, rows = WIDE // 4, 2
+    geometry = Geometry(source_distance=300.0, column_pitch=0.25, row_pitch=0.5,
+                        columns=WIDE, rows=rows)
+    assert rows * groups < pwu_model.parker_pass_cycles(groups)
+
+    # Draw ra and rb from 0.25 to 16 with nonzero reserved bits
+    table = []
+    for _ in range(WIDE):
+        ra = generator.randint(0x0400, 0xFFFF)
+        rb = generator.randint(0x0400, 0xFFFF)
+        table.append(ra | (rb << 16) | (generator.randint(1, 0xFFFFFFFF) << 32))
+
+    def packet(beta0, beta_step, tilt, words):
+        tilt_offset, tilt_slope = tilt_fields(tilt[0], tilt[1], groups)
+        return config_packet(groups, rows, arm=1, beta0=beta0, beta_step=beta_step,
+                             scan_end=geometry.scan_end, u0=geometry.u0,
+                             u_step=geometry.u_step, v0=geometry.v0,
+                             v_step=geometry.v_step, tilt_offset=tilt_offset,
+                             tilt_slope=tilt_slope, table=words)
+
+    # Views near 0 follow ra, views near scan_end follow rb
+    # The angles are picked in Q3.13 so that t1 stays below t3 and unity for every column in the
+    # first three views, and t3 below t1 in the last three.
+    scan_end = geometry.scan_end
+    rising = [(160 + 160 * k) << 8 for k in range(3)]
+    falling = [(scan_end - 480 + 160 * k) << 8 for k in range(3)]
+    for word in table:
+        terms = [parker_terms(beta, scan_end, word) for beta in rising]
+        assert any(t1 < min(t3, pwu_model.UNITY) for t1, t3 in terms)
+        terms = [parker_terms(beta, scan_end, word) for beta in falling]
+        assert any(t3 < min(t1, pwu_model.UNITY) for t1, t3 in terms)
+
+    beats = packet(rising[0], rising[1] - rising[0], (0.5, -0.5), table)
+    for _ in range(3):
+        beats += view_beats(random_rows(generator, rows, WIDE))
+    beats += packet(falling[0], falling[1] - falling[0], (-1.0, 1.0), None)
+    for _ in range(3):
+        beats += view_beats(random_rows(generator, rows, WIDE))
+    write_case(directory, "wide_geometry", beats,
+               "1024 x 2, random table with reserved bits, shorter than a Parker pass", WIDE)
+
+
+def case_wide_groups(directory, groups, seed):
+    generator = random.Random(seed)
+    columns, rows = 4 * groups, 8
+    geometry = Geometry(source_distance=250.0, column_pitch=0.2, row_pitch=0.3,
+                        columns=columns, rows=rows, centre_column=0.45 * columns)
+    beats = geometry_packet(geometry, arm=1, beta0=0.03, beta_step=0.02, tilt=(1.0, -1.5))
+    for _ in range(3):
+        beats += view_beats(random_rows(generator, rows, columns))
+    write_case(directory, "wide_groups_%d" % groups, beats,
+               "%d x %d, groups_m1 0x%02x" % (columns, rows, groups - 1), WIDE)
+
+
+def case_wide_tilt(directory):
+    generator = random.Random(3006)
+    groups, rows = WIDE // 4, 6
+    first = Geometry(source_distance=350.0, column_pitch=0.2, row_pitch=0.4,
+                     columns=WIDE, rows=rows)
+    other = Geometry(source_distance=200.0, column_pitch=0.2, row_pitch=0.4,
+                     columns=WIDE, rows=rows, centre_column=300.0)
+    other_table = [word ^ 0x0F0F0F0F for word in other.table()]
+    slope = 1 << 11
+    reach = (groups - 1) * slope
+
+    def packet(tilt_offset, tilt_slope, arm=0, gain=0, beta0=0.0, table=None,
+               geometry=first, rows_packet=rows):
+        return config_packet(groups, rows_packet, arm=arm, gain=gain, beta0=angle(beta0),
+                             beta_step=angle(0.05), scan_end=geometry.scan_end,
+                             u0=geometry.u0, u_step=geometry.u_step, v0=geometry.v0,
+                             v_step=geometry.v_step, tilt_offset=tilt_offset,
+                             tilt_slope=tilt_slope, table=table)
+
+    def views(count):
+        beats = []
+        for _ in range(count):
+            beats += view_beats(random_rows(generator, rows, WIDE))
+        return beats
+
+    # Line ending at exactly +2.0 rows at group 255
+    beats = packet((1 << 18) - reach, slope, arm=1, beta0=0.1, table=first.table())
+    beats += views(2)
+
+    # Exactly -2.0 rows at group 255, with gain and without arming
+    beats += packet(reach - (1 << 18), -slope, gain=1)
+    beats += views(2)
+
+    # Rejected at 256 groups with other rows, gain, step and table
+    # A 20-bit sum wraps the second line to -1/32 row, and a 7-bit group count passes the third,
+    # which is past 2.0 rows only after group 127.
+    reject_cases = [
+        (reach - (1 << 18) - 1, -slope, 3),
+        (0, 1 << 12, 4),
+        (-(1 << 18), 2621, 5),
+        (1 << 18, -(1 << 19), 2),
+        ((1 << 18) + 1, -slope, 3),
+    ]
+    for tilt_offset, tilt_slope, rows_rejected in reject_cases:
+        assert not pwu_model.tilt_accepted(tilt_offset, tilt_slope, groups)
+        beats += packet(tilt_offset, tilt_slope, arm=1, beta0=2.2, table=other_table,
+                        geometry=other, rows_packet=rows_rejected)
+
+    # Check the two traps
+    assert abs(pwu_model.to_signed((groups - 1) << 12, 20)) <= pwu_model.TILT_LIMIT
+    assert pwu_model.tilt_accepted(-(1 << 18), 2621, 128)
+    beats += views(2)
+
+    # Arming packet at exactly +2.0 rows along the line clears the flag
+    beats += packet(1 << 18, 0, arm=1, beta0=0.15)
+    beats += views(1)
+
+    # One step past +2.0 rows at group 255, the only error left
+    beats += packet((1 << 18) - reach + 1, slope, arm=1, gain=1, beta0=2.2, table=other_table,
+                    geometry=other, rows_packet=4)
+    beats += views(2)
+    write_case(directory, "wide_tilt", beats, "1024 x 6, limits and rejects at 256 groups", WIDE)
+
+
+def case_wide_extra_rows(directory):
+    generator = random.Random(3007)
+    rows = 4
+    geometry = Geometry(source_distance=320.0, column_pitch=0.2, row_pitch=1.0,
+                        columns=WIDE, rows=rows)
+
+    def view(count=rows):
+        return view_beats(random_rows(generator, count, WIDE))
+
+    beats = geometry_packet(geometry, arm=1, beta0=0.3, beta_step=0.1, tilt=(0.5, -0.5))
+    beats += view()
+
+    # Two whole rows too many
+    beats += view(rows + 2)
+    beats += view()
+
+    # Extra row cut short by tlast on group 200
+    beats += view()
+    beats += row_beats(random_rows(generator, 1, WIDE)[0], last_group=200)
+    beats += view()
+
+    # Three rows too many at the end
+    beats += view(rows + 3)
+    write_case(directory, "wide_extra_rows", beats, "1024 x 4, rows beyond the configured count",
+               WIDE)
+
+
+def case_wide_stalls(directory):
+    generator = random.Random(3008)
+    rows = 8
+    geometry = Geometry(source_distance=400.0, column_pitch=0.3, row_pitch=1.6,
+                        columns=WIDE, rows=rows)
+    beats = geometry_packet(geometry, arm=1, beta0=0.02, beta_step=0.04, tilt=(0.25, -0.5))
+    for _ in range(4):
+        beats += view_beats(random_rows(generator, rows, WIDE))
+
+    # Change tilt, table, step and gain without arming
+    changed = Geometry(source_distance=300.0, column_pitch=0.3, row_pitch=1.6,
+                       columns=WIDE, rows=rows, centre_column=600.0)
+    beats += geometry_packet(changed, arm=0, gain=1, beta0=2.5, beta_step=0.11,
+                             tilt=(-1.0, 1.5))
+    for _ in range(2):
+        beats += view_beats(random_rows(generator, rows, WIDE))
+    write_case(directory, "wide_stalls", beats, "1024 x 8, non-arming change after view 3", WIDE)
+
+
+def case_wide_reset(directory):
+    generator = random.Random(3009)
+    rows = 4
+    geometry = Geometry(source_distance=200.0, column_pitch=0.2, row_pitch=1.0,
+                        columns=WIDE, rows=rows)
+    beats = geometry_packet(geometry, arm=1, beta0=0.4, beta_step=0.03, tilt=(0.5, -0.5))
+    for _ in range(2):
+        beats += view_beats(random_rows(generator, rows, WIDE))
+    write_case(directory, "wide_reset_post", beats, "1024 x 4, traffic after each reset", WIDE)
+
+    other = Geometry(source_distance=150.0, column_pitch=0.2, row_pitch=1.0,
+                     columns=WIDE, rows=rows, centre_column=700.0)
+    beats = geometry_packet(other, arm=1, beta0=0.1, beta_step=0.03, tilt=(-1.0, 1.0))
+    for _ in range(2):
+        beats += view_beats(random_rows(generator, rows, WIDE))
+    write_case(directory, "wide_reset_pre", beats, "1024 x 4, traffic cut by a reset", WIDE)
+
+
+def case_wide_short(directory):
+    generator = random.Random(3010)
+    rows = 16
+    geometry = Geometry(source_distance=300.0, column_pitch=0.15, row_pitch=0.4,
+                        columns=WIDE, rows=rows)
+
+    def data(count):
+        return random_rows(generator, count, WIDE)
+
+    beats = geometry_packet(geometry, arm=1, beta0=0.3, beta_step=0.05, tilt=(0.5, -0.25))
+
+    # View of 10 rows, then a packet
+    beats += view_beats(data(10))
+    beats += geometry_packet(geometry, arm=0, beta0=3.0, beta_step=0.05,
+                             tilt=(-0.5, 0.75), table=False)
+
+    # View of 10 rows, then a full view
+    beats += view_beats(data(10)) + view_beats(data(rows))
+
+    # Row 7 ends with tlast on group 200
+    for i, row in enumerate(data(rows)):
+        beats += row_beats(row, first=(i == 0), last_group=200 if i == 7 else None)
+
+    # Row 9 has no tlast, three extra beats follow
+    for i, row in enumerate(data(rows)):
+        if i == 9:
+            beats += row_beats(row, tlast=False)
+            beats += row_beats(random_rows(generator, 1, 12)[0])
+        else:
+            beats += row_beats(row, first=(i == 0))
+
+    # View ended between rows by the next view
+    # Its length puts its last row, global row 80, in ring slot 0.
+    received = 10 + 10 + 3 * rows
+    count = (1 - received) % 8 + 8
+    assert (received + count - 1) % 8 == 0 and count < rows
+    beats += view_beats(data(count))
+
+    # View cut in row 9 on group 150 by the next view
+    for i, row in enumerate(data(10)):
+        if i == 9:
+            beats += row_beats(row, last_group=150, tlast=False)
+        else:
+            beats += row_beats(row, first=(i == 0))
+
+    # Arming packet after row 9, the old rows go on
+    beats += view_beats(data(10))
+    beats += geometry_packet(geometry, arm=1, beta0=1.2, beta_step=0.07, tilt=(1.0, -1.0))
+    for row in data(rows - 10):
+        beats += row_beats(row)
+    beats += view_beats(data(rows))
+
+    # One row too many
+    beats += view_beats(data(rows + 1))
+    write_case(directory, "wide_short", beats, "1024 x 16, views ending early", WIDE)
+
+
+def write_release_cases(directory, model_columns):
+    case_workload(directory, model_columns)
+    case_stalls(directory, model_columns)
+    case_tilt(directory, model_columns)
+    case_short(directory, model_columns)
+    case_small(directory, model_columns)
+    case_unity(directory, model_columns)
+    case_reset(directory, model_columns)
+    case_packets(directory, model_columns)
+    case_preload(directory, model_columns)
+    case_random_physical(directory, "random_1", 2001, 5, 1400, model_columns)
+    case_random_raw(directory, "random_2", 2002, 5, 1400, model_columns)
+    case_extra_rows(directory, model_columns)
+    case_extra_rows_cleared(directory, model_columns)
+    case_discard_clear(directory, model_columns)
+    case_discard_quiet(directory, model_columns)
+
+
+def write_wide_cases(directory):
+    case_wide_workload(directory)
+    case_wide_geometry(directory)
+    case_wide_groups(directory, 128, 3003)
+    case_wide_groups(directory, 129, 3004)
+    case_wide_groups(directory, 256, 3005)
+    case_wide_tilt(directory)
+    case_wide_extra_rows(directory)
+    case_wide_stalls(directory)
+    case_wide_reset(directory)
+    case_wide_short(directory)
+
+    # Seed 3016 draws 1, 127, 128, 129, 200 and 256 groups
+    case_random_physical(directory, "wide_random_1", 3016, 6, 3000, WIDE, WIDE_GROUPS)
 
 
 def main():
     parser = argparse.ArgumentParser(description="Write the Tabby-PWU test vectors.")
     parser.add_argument("--directory", default=DEFAULT_DIRECTORY,
                         help="output directory (default tests/cases)")
+    parser.add_argument("--columns", type=int, default=pwu_model.COLUMNS,
+                        choices=sorted(pwu_model.STORED_BITS),
+                        help="largest column count of the release (default 512); 1024 also "
+                             "writes the wide cases")
     arguments = parser.parse_args()
     directory = os.path.normpath(arguments.directory)
     os.makedirs(directory, exist_ok=True)
 
-    print("writing test vectors to %s" % directory)
-    case_workload(directory)
-    case_stalls(directory)
-    case_tilt(directory)
-    case_short(directory)
-    case_small(directory)
-    case_unity(directory)
-    case_reset(directory)
-    case_packets(directory)
-    case_preload(directory)
-    case_random_physical(directory, "random_1", 2001, 5, 1400)
-    case_random_raw(directory, "random_2", 2002, 5, 1400)
-    case_extra_rows(directory)
-    case_extra_rows_cleared(directory)
-    case_discard_clear(directory)
-    case_discard_quiet(directory)
+    print("writing test vectors for %d columns to %s" % (arguments.columns, directory))
+    write_release_cases(directory, arguments.columns)
+    if arguments.columns == WIDE:
+        write_wide_cases(directory)
 
     total = sum(os.path.getsize(os.path.join(directory, name))
                 for name in os.listdir(directory) if name.endswith(".hex"))
diff -ruN a/model/pwu_model.py b/model/pwu_model.py
--- a/model/pwu_model.py	2026-12-27 16:31:46.115880137 +0000
+++ b/model/pwu_model.py	2026-12-27 16:31:52.853816533 +0000
@@ -7,6 +7,13 @@
 TILT_LIMIT = 1 << 18
 UNITY = 32768
 
+# Largest column counts
+# Releases 1.0 to 1.7 take 512 columns and store the whole geometry word. Release 1.8 takes 1,024
+# and keeps only ra and rb, so bits 63:32 of a geometry word are dropped there.
+COLUMNS = 512
+WIDE_COLUMNS = 1024
+STORED_BITS = {COLUMNS: 64, WIDE_COLUMNS: 32}
+
 
 class ModelError(Exception):
     """Raised for an input whose output the specification leaves undefined."""
@@ -106,6 +113,18 @@
     return abs(tilt_offset) <= TILT_LIMIT and abs(end) <= TILT_LIMIT
 
 
+# Timing figures
+
+def parker_pass_cycles(groups):
+    """Cycles of a Parker pass at one column a cycle, pipeline fill excepted."""
+    return 4 * groups
+
+
+def view_cycles_limit(groups, rows):
+    """Most cycles from a view's first accepted beat to its last output beat at full rate."""
+    return groups * rows + 3 * groups + 32
+
+
 # Beat helpers
 
 def unpack_samples(tdata):
@@ -141,11 +160,11 @@
 class Packet:
     """Fields of the configuration packet being parsed."""
 
-    def __init__(self, control):
+    def __init__(self, control, columns=COLUMNS):
         self.arm = control & 1
         self.table = (control >> 1) & 1
         self.gain = (control >> 2) & 1
-        self.groups = ((control >> 8) & 0x7F) + 1
+        self.groups = ((control >> 8) & (columns // 4 - 1)) + 1
         self.rows = ((control >> 16) & 0x7F) + 1
         self.beats = 1
         self.words = 0
@@ -175,9 +194,13 @@
 class PwuModel:
     """Tabby-PWU as a function of the accepted input beats."""
 
-    def __init__(self):
+    def __init__(self, columns=COLUMNS):
+        if columns not in STORED_BITS:
+            raise ValueError("no release takes %d columns" % columns)
+        self.columns = columns
+        self.word_mask = (1 << STORED_BITS[columns]) - 1
         self.registers = Registers()
-        self.table = [None] * 512
+        self.table = [None] * columns
         self.status_error = 0
         self.state = WAIT_FIRST
         self.packet = None
@@ -229,7 +252,7 @@
 
     def _start_packet(self, tdata, tlast):
         self.state = PACKET
-        self.packet = Packet(tdata)
+        self.packet = Packet(tdata, self.columns)
         if tlast:
             self._reject("packet ends before its tilt beat")
 
@@ -271,7 +294,7 @@
             self._error("geometry words cut short")
             self._end_packet()
             return False
-        self.table[packet.words] = tdata
+        self.table[packet.words] = tdata & self.word_mask
         packet.words += 1
         last_word = packet.words == 4 * packet.groups
         if last_word and not tlast:
@@ -416,13 +439,14 @@
         return self.state == VIEW
 
 
-def run(beats):
+def run(beats, columns=COLUMNS):
     """Run beats (tdata, tuser, tlast) from the after-reset state.
 
     Returns the output beats (tdata, tuser, tlast) and the final status_error.
-    A view still open at the end of the input produces no output.
+    A view still open at the end of the input produces no output. columns is
+    the release's largest column count, 512 or 1,024.
     """
-    model = PwuModel()
+    model = PwuModel(columns)
     for tdata, tuser, tlast in beats:
         model.feed(tdata, tuser, tlast)
     return model.finish()
diff -ruN a/model/test_model.py b/model/test_model.py
--- a/model/test_model.py	2026-12-27 16:31:46.116109156 +0000
+++ b/model/test_model.py	2026-12-27 16:35:44.928964876 +0000
@@ -1,12 +1,17 @@
 #!/usr/bin/env python3
 # Tabby-PWU reference model self-test
 
+import contextlib
+import filecmp
+import io
 import os
 import sys
+import tempfile
 import unittest
 
 sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))
 import pwu_model as model  # noqa: E402
+import gen_vectors  # noqa: E402
 from gen_vectors import beat, config_packet, row_beats, view_beats  # noqa: E402
 
 EXTRA_ROW = "sample beat after the last row"
@@ -27,8 +32,8 @@
     return view_beats([[value] * (4 * groups) for _ in range(rows)])
 
 
-def run_model(beats):
-    instance = model.PwuModel()
+def run_model(beats, columns=model.COLUMNS):
+    instance = model.PwuModel(columns)
     for beat in beats:
         instance.feed(*beat)
     return instance
@@ -331,6 +336,124 @@
         self.assertEqual(instance.status_error, 1)
 
 
+class Columns(unittest.TestCase):
+
+    def test_default_is_release_1_5(self):
+        self.assertEqual(model.PwuModel().columns, 512)
+        self.assertEqual(len(model.PwuModel().table), 512)
+        self.assertEqual(len(model.PwuModel(1024).table), 1024)
+        with self.assertRaises(ValueError):
+            model.PwuModel(768)
+
+    def test_groups_field_bit_15(self):
+        # groups_m1 0x80 is 129 groups at 1,024 columns and 1 group at 512
+        beats = small_packet(groups=129, rows=1)
+        self.assertEqual(beats[0][0] >> 8 & 0xFF, 0x80)
+        self.assertEqual(run_model(beats).registers.groups, 1)
+        self.assertEqual(run_model(beats, 1024).registers.groups, 129)
+        beats = small_packet(groups=256, rows=1)
+        self.assertEqual(run_model(beats).registers.groups, 128)
+        self.assertEqual(run_model(beats, 1024).registers.groups, 256)
+
+    def test_full_table_drops_reserved_bits(self):
+        words = [(0x1234 + c) | (0x8000 << 16) | ((0xA5A50000 + c) << 32) for c in range(1024)]
+        beats = small_packet(table=words, groups=256, rows=1)
+        self.assertEqual(len(beats), 1029)
+        instance = run_model(beats, 1024)
+        self.assertEqual(instance.table, [word & 0xFFFFFFFF for word in words])
+        self.assertEqual(instance.state, model.WAIT_FIRST)
+        self.assertEqual(instance.status_error, 0)
+
+        # Keep whole words at 512 columns
+        instance = run_model(small_packet(table=words, groups=128, rows=1))
+        self.assertEqual(instance.table, words[:512])
+
+    def test_reserved_bits_leave_output(self):
+        view = view_beats([[0x4000 + c for c in range(1024)] for _ in range(2)])
+
+        def output(words):
+            beats = small_packet(table=words, groups=256, rows=2, beta0=0x30000) + view
+            return run_model(beats, 1024).output
+
+        # Views on the ramp, so that ra shows
+        plain = output(flat_table(1024, ra=0x0800, rb=0x0C00))
+        marked = output([word | (0xFFFF0001 << 32) for word in flat_table(1024, 0x0800, 0x0C00)])
+        other = output(flat_table(1024, ra=0x0900, rb=0x0C00))
+        self.assertEqual(len(plain), 512)
+        self.assertEqual(plain, marked)
+        self.assertNotEqual(plain, other)
+
+    def test_wide_packet_cut_short(self):
+        beats = small_packet(table=flat_table(1024), groups=256, rows=1)
+        beats[-2] = beats[-2][:2] + (1,)
+        instance = run_model(beats[:-1], 1024)
+        self.assertEqual(instance.table[1022], 0xFFFFFFFF)
+        self.assertIsNone(instance.table[1023])
+        self.assertEqual(instance.status_error, 1)
+
+    def test_wide_view_framing(self):
+        beats = small_packet(table=flat_table(1024), groups=256, rows=2)
+        beats += constant_view(7, groups=256, rows=2)
+        instance = run_model(beats, 1024)
+        flags = [(tuser, tlast) for _, tuser, tlast in instance.output]
+        self.assertEqual(len(flags), 512)
+        self.assertEqual(flags[0], (1, 0))
+        self.assertEqual([index for index, flag in enumerate(flags) if flag[1]], [255, 511])
+        self.assertEqual(instance.status_error, 0)
+
+    def test_word_beyond_table_raises(self):
+        # A 512-word table leaves column 512 undefined for 129 groups
+        beats = small_packet(table=flat_table(512), groups=128, rows=1)
+        beats += small_packet(groups=129, rows=1)
+        beats += constant_view(7, groups=129, rows=1)
+        with self.assertRaises(model.ModelError):
+            run_model(beats, 1024)
+
+    def test_tilt_check_at_256_groups(self):
+        self.assertTrue(model.tilt_accepted(-260096, 1 << 11, 256))
+        self.assertFalse(model.tilt_accepted(-260095, 1 << 11, 256))
+        self.assertTrue(model.tilt_accepted(260096, -(1 << 11), 256))
+        self.assertFalse(model.tilt_accepted(260095, -(1 << 11), 256))
+
+        # 255 * 4096 wraps to -1/32 row in 20 bits
+        self.assertFalse(model.tilt_accepted(0, 1 << 12, 256))
+
+        # Inside at 128 groups, outside at 256
+        self.assertTrue(model.tilt_accepted(-(1 << 18), 2621, 128))
+        self.assertFalse(model.tilt_accepted(-(1 << 18), 2621, 256))
+        self.assertFalse(model.tilt_accepted(1 << 18, -(1 << 19), 256))
+
+    def test_rejected_wide_packet_keeps_configuration(self):
+        beats = small_packet(table=flat_table(1024), groups=256, rows=2, tilt_offset=-260096,
+                             tilt_slope=1 << 11)
+        rejected = small_packet(table=flat_table(1024, ra=0), groups=256, rows=1,
+                                tilt_offset=-260095, tilt_slope=1 << 11)
+        instance = run_model(beats + rejected, 1024)
+        self.assertEqual(instance.registers.rows, 2)
+        self.assertEqual(instance.registers.tilt_offset, -260096)
+        self.assertEqual(instance.table, flat_table(1024))
+        self.assertEqual(instance.status_error, 1)
+
+    def test_timing_figures(self):
+        self.assertEqual(model.view_cycles_limit(128, 128), 16800)
+        self.assertEqual(model.view_cycles_limit(256, 128), 33568)
+        self.assertEqual(model.parker_pass_cycles(256), 1024)
+
+    def test_release_cases_same_at_both_sizes(self):
+        with tempfile.TemporaryDirectory() as folder:
+            narrow = os.path.join(folder, "narrow")
+            wide = os.path.join(folder, "wide")
+            os.makedirs(narrow)
+            os.makedirs(wide)
+            with contextlib.redirect_stdout(io.StringIO()):
+                gen_vectors.write_release_cases(narrow, model.COLUMNS)
+                gen_vectors.write_release_cases(wide, model.WIDE_COLUMNS)
+            names = sorted(os.listdir(narrow))
+            self.assertEqual(len(names), 32)
+            match, mismatch, errors = filecmp.cmpfiles(narrow, wide, names, shallow=False)
+            self.assertEqual((mismatch, errors), ([], []))
+
+
 def main():
     suite = unittest.defaultTestLoader.loadTestsFromModule(sys.modules[__name__])
     result = unittest.TextTestRunner(verbosity=2, stream=sys.stdout).run(suite)
