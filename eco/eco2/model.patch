ECO 2: the reference model's loopback bound and arming edges, and the case and table that the testbench reads from it

--- a/model/gen_cases.py
+++ b/model/gen_cases.py
@@ -11,6 +11,7 @@
 from iqc_model import cordic  # noqa: E402
 from iqc_model import engine  # noqa: E402
 from iqc_model import fit  # noqa: E402
+from iqc_model import holdoff  # noqa: E402
 from iqc_model import rates  # noqa: E402
 from iqc_model.channel import ChannelParams  # noqa: E402
 from iqc_model.registers import tone_freq_allowed, tone_word  # noqa: E402
@@ -127,6 +128,14 @@
     return case, build
 
 
+def case_holdoff():
+    build = CaseBuilder(102, BAND_400_A)
+    tones = build.tones(8)
+    channel = build.channel(tones, third_gains(1, (2, 5)))
+    case = make_case("holdoff", 8, 0x2, tones, channel, guard_a=3200, guard_b=3200)
+    return case, build
+
+
 def case_modeswitch():
     build = CaseBuilder(104, BAND_400_A)
     tones = build.tones(8)
@@ -166,7 +175,7 @@
 
 
 BUILDERS = [case_workload, case_third, case_deferred, case_modeswitch, case_tones64,
-            case_samefreq, case_band100, case_minimal]
+            case_samefreq, case_band100, case_minimal, case_holdoff]
 
 
 NOTES = {
@@ -187,6 +196,10 @@
         "for the first two captures but not the third, so tones 2 and 5 take their "
         "45-degree capture after the next strobe. Expected: 2 third captures, both deferred, "
         "no fit failure. The results equal the third case apart from the DEFERRED flags."),
+    "holdoff": (
+        "The channel and tones of the third case with GUARD_A and GUARD_B at 3200, so "
+        "tones 2 and 5 defer their 45-degree capture to the next strobe at either rate. "
+        "Expected: 2 third captures, both deferred, no fit failure."),
     "modeswitch": (
         "Chains 0 and 1, 8 tones each, starting at rate A with SETTLE_A 64 and SETTLE_B 48, "
         "for rate requests at random points under traffic. A switch restarts the run from "
@@ -222,6 +235,7 @@
     "samefreq": (0x1, 0, 0),
     "band100": (0x0, 0, 0),
     "minimal": (0x0, 0, 0),
+    "holdoff": (0x0, 2, 2),
 }
 
 SAT_BIT = 211
@@ -280,6 +294,10 @@
     return hex_lines(rates.expectation_rows(), 3)
 
 
+def strobe_holdoff():
+    return hex_lines(holdoff.expectation_rows(), 2)
+
+
 def cordic_grid():
     words = []
     for index in range(1024):
@@ -293,6 +311,7 @@
     cases.mkdir(parents=True, exist_ok=True)
     (cases / "cordic_grid.hex").write_text(cordic_grid())
     (cases / "rate_requests.hex").write_text(rate_requests())
+    (cases / "strobe_holdoff.hex").write_text(strobe_holdoff())
     for builder in BUILDERS:
         case, _ = builder()
         outcome = engine.run(case)
--- a/model/iqc_model/holdoff.py
+++ b/model/iqc_model/holdoff.py
@@ -0,0 +1,53 @@
+"""Strobe hold-off after a tone stops: the loopback bound and the edges at which a tone is armed again."""
+
+from .channel import LB_DELAY
+
+# Edges are counted from tv, the first edge at which tone_valid is 0 after a tone.
+# The tone's last sample is on the pins from edge tv - 1. The front end returns every valid
+# sample of it to the loopback pin flop by edge tv + LB_RETURN_BOUND (D), stalls included:
+# the bench's channel takes LB_DELAY edges and its stalls hold a sample back by up to
+# LB_STALL_LAG more.
+LB_STALL_LAG = 8
+LB_RETURN_BOUND = LB_DELAY + LB_STALL_LAG
+
+# A strobe at edge s clears the sample count at s + 1, so a sample whose pin edge is s or
+# earlier is never counted. A tone may therefore be armed from edge tv + D.
+ARM_EARLIEST = LB_RETURN_BOUND
+
+# The tone generator takes tone_stop 10 edges before tv and holds tone_running for
+# DRAIN_EDGES from there. The sequencer sees tone_running through its input flop, so it
+# leaves TONE_STOP and TONE_DEFER_STOP two edges after tone_running falls. A deferred third
+# capture is armed on that edge and the next tone one edge later, from TONE_IDLE.
+STOP_TO_TV = 10
+DRAIN_EDGES = 22
+DEFERRED_ARM = DRAIN_EDGES - STOP_TO_TV + 2
+NEXT_ARM = DEFERRED_ARM + 1
+
+
+def arming_edge(deferred):
+    """Edge after tv from which a strobe starts the next tone, or the deferred third capture."""
+    return DEFERRED_ARM if deferred else NEXT_ARM
+
+
+def strobe_taken(offset, deferred):
+    """A strobe whose pin edge is tv + offset, with nothing else holding the tone back."""
+    return offset >= arming_edge(deferred)
+
+
+def stale_samples(offset, last_return):
+    """Samples of the stopped tone that a strobe at tv + offset counts as the new tone's,
+    when the last of them reaches the loopback pin flop at tv + last_return, one a cycle."""
+    return max(0, last_return - offset)
+
+
+# Rows of strobe_holdoff.hex, the testbench's table
+ROW_BOUND = 0
+ROW_NEXT_ARM = 1
+ROW_DEFERRED_ARM = 2
+ROWS = 3
+
+
+def expectation_rows():
+    rows = [LB_RETURN_BOUND, arming_edge(False), arming_edge(True)]
+    assert len(rows) == ROWS
+    return rows
--- a/model/tests/test_holdoff.py
+++ b/model/tests/test_holdoff.py
@@ -0,0 +1,51 @@
+"""Strobe hold-off: both arming transitions against the loopback bound."""
+
+import sys
+from pathlib import Path
+
+import pytest
+
+MODEL = Path(__file__).resolve().parent.parent
+sys.path.insert(0, str(MODEL))
+
+from iqc_model import holdoff  # noqa: E402
+
+
+def test_bound_covers_the_bench_channel():
+    # six-cycle channel and stalls of up to eight cycles
+    assert holdoff.LB_RETURN_BOUND == 14
+
+
+@pytest.mark.parametrize("deferred", [False, True])
+def test_no_arming_before_the_bound(deferred):
+    assert holdoff.arming_edge(deferred) >= holdoff.ARM_EARLIEST
+    assert holdoff.stale_samples(holdoff.arming_edge(deferred), holdoff.LB_RETURN_BOUND) == 0
+
+
+def test_deferred_capture_arms_at_the_bound():
+    assert holdoff.arming_edge(True) == holdoff.ARM_EARLIEST
+    assert holdoff.arming_edge(False) == holdoff.ARM_EARLIEST + 1
+
+
+@pytest.mark.parametrize("deferred", [False, True])
+def test_edge_before_is_missed(deferred):
+    edge = holdoff.arming_edge(deferred)
+    assert not holdoff.strobe_taken(edge - 1, deferred)
+    assert holdoff.strobe_taken(edge, deferred)
+
+
+def test_shorter_drain_counts_a_stale_sample():
+    # one edge less of drain arms the deferred capture while the last sample is still due
+    edge = holdoff.DRAIN_EDGES - 1 - holdoff.STOP_TO_TV + 2
+    assert holdoff.stale_samples(edge, holdoff.LB_RETURN_BOUND) == 1
+
+
+def test_release_timing_without_hold_off():
+    # a drain of 10 edges arms at tv + 2 and tv + 3, with up to four samples in flight
+    edge = 10 - holdoff.STOP_TO_TV + 2
+    assert (edge, edge + 1) == (2, 3)
+    assert holdoff.stale_samples(edge, 6) == 4
+
+
+def test_rows():
+    assert holdoff.expectation_rows() == [14, 15, 14]
diff -ruN a/tests/cases/holdoff/channel.hex b/tests/cases/holdoff/channel.hex
--- a/tests/cases/holdoff/channel.hex
+++ b/tests/cases/holdoff/channel.hex
@@ -0,0 +1,256 @@
+012cfd2afd4bfff5399a399a399a
+008cfd0bfe72ff71399a399a399a
+0136fd2cfd48fff1399a399a399a
+0194fd81fd1cffcb399a399a399a
+00d7fd68fdf10039399a399a399a
+00e1fd63fe1b002b399a399a399a
+015ffd3ffd3affe2399a399a399a
+00d3fd4afd940030399a399a399a
+00a3fdf7fde1fefd399a399a399a
+00cefd5afdb40039399a399a399a
+007bfe65fdccfed4399a399a399a
+0051fe2bfde3fee5399a399a399a
+00d1fd26fe71ffcb399a399a399a
+006ffd0efe64ff55399a399a399a
+00e4fd5dfe2d0021399a399a399a
+006efdd4fdf4ff11399a399a399a
+007efe67fdcbfed3399a399a399a
+00d8fd2efe6bffd9399a399a399a
+001cfd3cfe19ff2b399a399a399a
+ffeafda7fde6ff5a399a399a399a
+fff7fd74fdefff3e399a399a399a
+0093fdfffe00fef0399a399a399a
+00a6fdebfddaff0a399a399a399a
+00a2fdf8fde2fefc399a399a399a
+00d0fd4ffd9d0033399a399a399a
+0136fe6efd07fec1399a399a399a
+0134fe6ffd0afebf399a399a399a
+0167fe4cfcd5ff0e399a399a399a
+008ffdfdfe38ff10399a399a399a
+00dbfd67fe020035399a399a399a
+008efdfcfe33ff0a399a399a399a
+0027fe20fe19ff79399a399a399a
+00a1fdf9fde3fefb399a399a399a
+0056fdeefdf5feff399a399a399a
+008ffdfdfe36ff0e399a399a399a
+00affd11fe78ff98399a399a399a
+00f6fe82fd67fe9d399a399a399a
+ffedfdd1fdedff6c399a399a399a
+00e6fd58fe380019399a399a399a
+018bfe1dfcd0ff5e399a399a399a
+0187fd68fd28ffd3399a399a399a
+0063fe4dfdd6fedc399a399a399a
+00e0fd39fe62ffeb399a399a399a
+ffebfd9cfde6ff54399a399a399a
+00a6fde8fddaff0d399a399a399a
+0196fe06fcd8ff7a399a399a399a
+003cfe29fe25ff74399a399a399a
+004efe1dfde8fee9399a399a399a
+006cfdd6fdf4ff10399a399a399a
+0094fe00fdfcfef0399a399a399a
+0059fe3ffddbfee0399a399a399a
+0162fe51fcd8ff05399a399a399a
+008efdfdfe15fef4399a399a399a
+00a4fde3fddaff11399a399a399a
+00a6fde7fddaff0e399a399a399a
+006cfe58fdd2feda399a399a399a
+0194fe0bfcd6ff74399a399a399a
+0162fd41fd3affe1399a399a399a
+00a4fdf5fddeff00399a399a399a
+0112fd28fd560002399a399a399a
+004afe2cfe2cff6f399a399a399a
+015dfe55fcdbfefc399a399a399a
+0040fd20fe40ff34399a399a399a
+009cfdfdfdecfef5399a399a399a
+fe27ffd4013cfe41399a399a399a
+fe1300470136fed4399a399a399a
+fe33ffd70140fe3b399a0e66399a
+fe9b00370188fe11399a399a399a
+fda100530154feb1399a399a399a
+fdb3006c015ffeb3399a0e66399a
+fe63ffee0156fe24399a399a399a
+fdaa00050137fe92399a399a399a
+fd3000300207fe0c399a399a399a
+fd9e00230141fea2399a399a399a
+fd6e010f01fbfe51399a399a399a
+fd4e00f901e9fe6b399a399a399a
+fdfb00710155feaf399a399a399a
+fe1200350130feee399a399a399a
+fdbe00740162feb2399a399a399a
+fd0300b801d1fe54399a399a399a
+fd70011001fafe4f399a399a399a
+fdf40075015afeae399a399a399a
+fdf7000c0157ff4f399a399a399a
+fdd4ffff01d5ff7f399a399a399a
+fde00003019cff78399a399a399a
+fd4b002d024dfe03399a399a399a
+fd1a003d01effe1b399a399a399a
+fd32002f020bfe0a399a399a399a
+fda6000d013afe97399a399a399a
+fe2e013201b8fe4b399a399a399a
+fe2c013301b8fe4b399a399a399a
+fe64010c01c5fe4d399a399a399a
+fd4e001a02c2fe62399a399a399a
+fda7005f0159feb2399a399a399a
+fd4d001f02b9fe51399a399a399a
+fdb0ffe60258ff5f399a399a399a
+fd34002f020efe09399a399a399a
+fd1f00dd01d5fe62399a399a399a
+fd4d001b02c0fe5c399a399a399a
+fe0d005c0143febd399a399a399a
+fde1014401c0fe36399a399a399a
+fdcdfffa01fcff7b399a399a399a
+fdc500770163feb1399a399a399a
+fe8c00db01cafe3b399a399a399a
+fe8d001b0177fe13399a399a399a
+fd61010201f6fe62399a399a399a
+fde90079015efead399a399a399a
+fdd6000001c9ff7f399a399a399a
+fd15004201ebfe1f399a399a399a
+fe9700c401c7fe31399a399a399a
+fda4ffe20270ff52399a399a399a
+fd4500f501e4fe6c399a399a399a
+fd0500bc01d1fe55399a399a399a
+fd49002c0245fe02399a399a399a
+fd5900fe01f1fe67399a399a399a
+fe5f011101c3fe4e399a399a399a
+fd4e002c0279fe12399a399a399a
+fd0e004a01e5fe25399a399a399a
+fd14004301eafe20399a399a399a
+fd66010601f9fe5c399a399a399a
+fe9500c901c8fe33399a399a399a
+fe65fff00157fe23399a399a399a
+fd2b00320201fe0f399a399a399a
+fe06ffd20134fe53399a399a399a
+fd9bffe1027fff48399a399a399a
+fe5a011501c2fe4f399a399a399a
+fe07001c0139ff22399a399a399a
+fd3f002d0222fe04399a399a399a
+fea7fdbbffd502f4399a399a399a
+fe56fe3d000c023a399a399a399a
+fea7fdbeffd102f7399a399a399a
+fe88fdc8ff860310399a399a399a
+fe3ffdbb002302cd399a399a399a
+fe31fdd6003902ba399a399a399a
+fea1fdcaffbc0304399a399a399a
+fe76fd9dfff902dc399a399a399a
+fea3fec200030232399a399a399a
+fe60fda2000602d9399a399a399a
+ffb4fe1dff3e0186399a399a399a
+ff87fe65ffa6017d399a399a399a
+fe3cfe210044025c399a399a399a
+fe5ffe44fff80241399a399a399a
+fe2efde3004202ae399a399a399a
+ff49feb1000a01bf399a399a399a
+ffb6fe18ff390189399a399a399a
+fe38fe1a00490267399a399a399a
+fe83fe56fff10277399a399a399a
+feb1fe3e0041026a399a399a399a
+fea2fe51001f0282399a399a399a
+fe7efe97ffe0023a399a399a399a
+fec3fed200120222399a399a399a
+fea0fec000010234399a399a399a
+fe70fd9dfffc02dc399a399a399a
+ff02fd21fed9027e399a399a399a
+ff05fd21fed9027c399a399a399a
+feaffd3afef502b5399a399a399a
+fe72fe60ffc70212399a399a399a
+fe38fdc6002d02c7399a399a399a
+fe73fe65ffc60218399a399a399a
+fe92fe1800380201399a399a399a
+fe9dfebdffff0235399a399a399a
+ff65fe92ffed019f399a399a399a
+fe73fe62ffc60214399a399a399a
+fe4afe3300280241399a399a399a
+ff74fd46fecc022a399a399a399a
+feb2fe2d004e024c399a399a399a
+fe2dfdec004602a6399a399a399a
+fe81fd6aff1602de399a399a399a
+fe91fdcdff9a030e399a399a399a
+ffa0fe44ff70017a399a399a399a
+fe33fe10004d0277399a399a399a
+feaffe43003b0271399a399a399a
+feccfed50015021d399a399a399a
+fe78fd7eff2602ec399a399a399a
+fe88fe1b002901f5399a399a399a
+ff80fe6effb70182399a399a399a
+ff4cfeaf000801bc399a399a399a
+fe80fe9bffe3023b399a399a399a
+ff95fe54ff880179399a399a399a
+feb6fd35fef102b0399a399a399a
+fe77fe81ffd10232399a399a399a
+fed9fed700180215399a399a399a
+fecefed50016021c399a399a399a
+ffa8fe36ff5c017d399a399a399a
+fe79fd7aff2302ea399a399a399a
+fea0fdcaffba0305399a399a399a
+feaafec70007022f399a399a399a
+fea3fdb1ffde02ec399a399a399a
+fe82fe1e001f01f0399a399a399a
+febefd31feee02ab399a399a399a
+fe70fe50ffe6025c399a399a399a
+fe8ffeb0fff4023a399a399a399a
+00c2fdb0020a013a399a399a399a
+010cfe0702b5011e399a399a399a
+00cafdae02060138399a399a399a
+0124fde101e6010e399a399a399a
+00b7fe3502670130399a399a399a
+00d2fe39026e0128399a399a399a
+00f0fdb201f6012a399a399a399a
+008cfe0002470142399a399a399a
+0071fd40016a0073399a399a399a
+0096fe1a0256013c399a399a399a
+ffd4fe0901ff009e399a399a399a
+ffeafda6021e00c1399a399a399a
+0105fe1a02870126399a399a399a
+010ffe0602c80111399a399a399a
+00defe3802710126399a399a399a
+002cfd6b01d800f5399a399a399a
+ffd5fe0e01fd009e399a399a399a
+0103fe1f02820126399a399a399a
+012dfe0102ea00cb399a399a399a
+0166fdc902dc0089399a399a399a
+014ffdeb02e3009e399a399a399a
+008cfd3c0177001a399a399a399a
+0061fd450173009d399a399a399a
+0073fd3f0169006e399a399a399a
+008efe08024c0141399a399a399a
+00a6fe9501eb00e1399a399a399a
+00a4fe9501eb00e1399a399a399a
+00defe8301f000e2399a399a399a
+00aefd2b01f3ffa5399a399a399a
+00c2fe38026a012c399a399a399a
+00a9fd2f01dfffad399a399a399a
+0154fd4902e80039399a399a399a
+0075fd3f01690069399a399a399a
+0016fd7a020100ed399a399a399a
+00acfd2c01ecffa7399a399a399a
+010afe0d029e0126399a399a399a
+0057fe9401db00d3399a399a399a
+016efda602dd007b399a399a399a
+00e5fe3602730125399a399a399a
+010bfe6301ec00e5399a399a399a
+0117fdcd01ea0118399a399a399a
+ffd6fdd6021300a7399a399a399a
+00fefe25027d0125399a399a399a
+0162fdd102dd008d399a399a399a
+005dfd47017700a6399a399a399a
+0119fe5201e900e9399a399a399a
+0142fd3702e5001f399a399a399a
+fff3fd99021d00cb399a399a399a
+002afd6c01dc00f5399a399a399a
+008afd3c01730023399a399a399a
+ffddfdbf021a00b1399a399a399a
+00d8fe8601f000e2399a399a399a
+0097fd390191ffeb399a399a399a
+0058fd4a017d00b3399a399a399a
+005cfd47017800a8399a399a399a
+ffd3fde9020c00a2399a399a399a
+0116fe5501ea00e8399a399a399a
+00f3fdb301f50129399a399a399a
+006efd41016b007d399a399a399a
+00acfdba02170140399a399a399a
+0136fd2d02df000d399a399a399a
+00d3fe8801f000e2399a399a399a
+011afe0502e100f0399a399a399a
+007efd3d016a004d399a399a399a
diff -ruN a/tests/cases/holdoff/coef.hex b/tests/cases/holdoff/coef.hex
--- a/tests/cases/holdoff/coef.hex
+++ b/tests/cases/holdoff/coef.hex
@@ -0,0 +1,32 @@
+00000000000000000000000
+00000000000000000000000
+00000000000000000000000
+00000000000000000000000
+00000000000000000000000
+00000000000000000000000
+00000000000000000000000
+00000000000000000000000
+fe407400a9d005800ff691f
+ff915a00146c00b05ffc738
+0019d7ffaf37fee5f000749
+00106dffc053ff3a20016ad
+ffda9c0015100029080065a
+ffc7ea00452c009c3fff7d1
+ffea7400185c004b1fffe39
+001d43ffcc37ffa2d000e16
+00000000000000000000000
+00000000000000000000000
+00000000000000000000000
+00000000000000000000000
+00000000000000000000000
+00000000000000000000000
+00000000000000000000000
+00000000000000000000000
+00000000000000000000000
+00000000000000000000000
+00000000000000000000000
+00000000000000000000000
+00000000000000000000000
+00000000000000000000000
+00000000000000000000000
+00000000000000000000000
diff -ruN a/tests/cases/holdoff/notes.txt b/tests/cases/holdoff/notes.txt
--- a/tests/cases/holdoff/notes.txt
+++ b/tests/cases/holdoff/notes.txt
@@ -0,0 +1 @@
+The channel and tones of the third case with GUARD_A and GUARD_B at 3200, so tones 2 and 5 defer their 45-degree capture to the next strobe at either rate. Expected: 2 third captures, both deferred, no fit failure.
diff -ruN a/tests/cases/holdoff/params.hex b/tests/cases/holdoff/params.hex
--- a/tests/cases/holdoff/params.hex
+++ b/tests/cases/holdoff/params.hex
@@ -0,0 +1,16 @@
+00000008
+00000002
+00000040
+00000030
+00000c80
+00000c80
+00008000
+000001c0
+00000000
+00000000
+00000002
+00000002
+00000000
+00000000
+00000000
+00000000
diff -ruN a/tests/cases/holdoff/results.hex b/tests/cases/holdoff/results.hex
--- a/tests/cases/holdoff/results.hex
+++ b/tests/cases/holdoff/results.hex
@@ -0,0 +1,64 @@
+000ed0000011ffe000000000fe6c0314fe14ff63fe40d7013be5ffd403fe2720
+0001dc000011ffd500000000fe8c0322ff1aff49fed3f20135ed004709fe1316
+000ec00000171000fc6e0168fe63030dfe11ff73fe3ace013ff7ffd72dfe3321
+000e04000011ffd700000000fdd902ecfe470023fe10ec0187e30036fdfe9b1e
+000034000011ffc600000000fe5d03b2ff03fef5feb0e10153e70052effda12c
+0000780000171002fc6600f3fe4603abff1eff11feb2fb015efd006bf6fdb31f
+000e7c000011ffdf00000000fe3502f2fe11ffb9fe23dd0155f6ffee07fe631b
+000f9c000011ffd200000000fe8c038cfe96fee1fe91e30136e900050cfdaa1e
+0000000000000000000000000000000000000000000000000000000000000000
+0000000000000000000000000000000000000000000000000000000000000000
+0000000000000000000000000000000000000000000000000000000000000000
+0000000000000000000000000000000000000000000000000000000000000000
+0000000000000000000000000000000000000000000000000000000000000000
+0000000000000000000000000000000000000000000000000000000000000000
+0000000000000000000000000000000000000000000000000000000000000000
+0000000000000000000000000000000000000000000000000000000000000000
+0000000000000000000000000000000000000000000000000000000000000000
+0000000000000000000000000000000000000000000000000000000000000000
+0000000000000000000000000000000000000000000000000000000000000000
+0000000000000000000000000000000000000000000000000000000000000000
+0000000000000000000000000000000000000000000000000000000000000000
+0000000000000000000000000000000000000000000000000000000000000000
+0000000000000000000000000000000000000000000000000000000000000000
+0000000000000000000000000000000000000000000000000000000000000000
+0000000000000000000000000000000000000000000000000000000000000000
+0000000000000000000000000000000000000000000000000000000000000000
+0000000000000000000000000000000000000000000000000000000000000000
+0000000000000000000000000000000000000000000000000000000000000000
+0000000000000000000000000000000000000000000000000000000000000000
+0000000000000000000000000000000000000000000000000000000000000000
+0000000000000000000000000000000000000000000000000000000000000000
+0000000000000000000000000000000000000000000000000000000000000000
+0000000000000000000000000000000000000000000000000000000000000000
+0000000000000000000000000000000000000000000000000000000000000000
+0000000000000000000000000000000000000000000000000000000000000000
+0000000000000000000000000000000000000000000000000000000000000000
+0000000000000000000000000000000000000000000000000000000000000000
+0000000000000000000000000000000000000000000000000000000000000000
+0000000000000000000000000000000000000000000000000000000000000000
+0000000000000000000000000000000000000000000000000000000000000000
+0000000000000000000000000000000000000000000000000000000000000000
+0000000000000000000000000000000000000000000000000000000000000000
+0000000000000000000000000000000000000000000000000000000000000000
+0000000000000000000000000000000000000000000000000000000000000000
+0000000000000000000000000000000000000000000000000000000000000000
+0000000000000000000000000000000000000000000000000000000000000000
+0000000000000000000000000000000000000000000000000000000000000000
+0000000000000000000000000000000000000000000000000000000000000000
+0000000000000000000000000000000000000000000000000000000000000000
+0000000000000000000000000000000000000000000000000000000000000000
+0000000000000000000000000000000000000000000000000000000000000000
+0000000000000000000000000000000000000000000000000000000000000000
+0000000000000000000000000000000000000000000000000000000000000000
+0000000000000000000000000000000000000000000000000000000000000000
+0000000000000000000000000000000000000000000000000000000000000000
+0000000000000000000000000000000000000000000000000000000000000000
+0000000000000000000000000000000000000000000000000000000000000000
+0000000000000000000000000000000000000000000000000000000000000000
+0000000000000000000000000000000000000000000000000000000000000000
+0000000000000000000000000000000000000000000000000000000000000000
+0000000000000000000000000000000000000000000000000000000000000000
+0000000000000000000000000000000000000000000000000000000000000000
+0000000000000000000000000000000000000000000000000000000000000000
+0000000000000000000000000000000000000000000000000000000000000000
diff -ruN a/tests/cases/holdoff/results_other.hex b/tests/cases/holdoff/results_other.hex
--- a/tests/cases/holdoff/results_other.hex
+++ b/tests/cases/holdoff/results_other.hex
@@ -0,0 +1,64 @@
+000ed0000011ffe000000000fe6c0314fe14ff63fe40d7013be5ffd403fe2720
+0001dc000011ffd500000000fe8c0322ff1aff49fed3f20135ed004709fe1316
+000ec00000171000fc6e0168fe63030dfe11ff73fe3ace013ff7ffd72dfe3321
+000e04000011ffd700000000fdd902ecfe470023fe10ec0187e30036fdfe9b1e
+000034000011ffc600000000fe5d03b2ff03fef5feb0e10153e70052effda12c
+0000780000171002fc6600f3fe4603abff1eff11feb2fb015efd006bf6fdb31f
+000e7c000011ffdf00000000fe3502f2fe11ffb9fe23dd0155f6ffee07fe631b
+000f9c000011ffd200000000fe8c038cfe96fee1fe91e30136e900050cfdaa1e
+0000000000000000000000000000000000000000000000000000000000000000
+0000000000000000000000000000000000000000000000000000000000000000
+0000000000000000000000000000000000000000000000000000000000000000
+0000000000000000000000000000000000000000000000000000000000000000
+0000000000000000000000000000000000000000000000000000000000000000
+0000000000000000000000000000000000000000000000000000000000000000
+0000000000000000000000000000000000000000000000000000000000000000
+0000000000000000000000000000000000000000000000000000000000000000
+0000000000000000000000000000000000000000000000000000000000000000
+0000000000000000000000000000000000000000000000000000000000000000
+0000000000000000000000000000000000000000000000000000000000000000
+0000000000000000000000000000000000000000000000000000000000000000
+0000000000000000000000000000000000000000000000000000000000000000
+0000000000000000000000000000000000000000000000000000000000000000
+0000000000000000000000000000000000000000000000000000000000000000
+0000000000000000000000000000000000000000000000000000000000000000
+0000000000000000000000000000000000000000000000000000000000000000
+0000000000000000000000000000000000000000000000000000000000000000
+0000000000000000000000000000000000000000000000000000000000000000
+0000000000000000000000000000000000000000000000000000000000000000
+0000000000000000000000000000000000000000000000000000000000000000
+0000000000000000000000000000000000000000000000000000000000000000
+0000000000000000000000000000000000000000000000000000000000000000
+0000000000000000000000000000000000000000000000000000000000000000
+0000000000000000000000000000000000000000000000000000000000000000
+0000000000000000000000000000000000000000000000000000000000000000
+0000000000000000000000000000000000000000000000000000000000000000
+0000000000000000000000000000000000000000000000000000000000000000
+0000000000000000000000000000000000000000000000000000000000000000
+0000000000000000000000000000000000000000000000000000000000000000
+0000000000000000000000000000000000000000000000000000000000000000
+0000000000000000000000000000000000000000000000000000000000000000
+0000000000000000000000000000000000000000000000000000000000000000
+0000000000000000000000000000000000000000000000000000000000000000
+0000000000000000000000000000000000000000000000000000000000000000
+0000000000000000000000000000000000000000000000000000000000000000
+0000000000000000000000000000000000000000000000000000000000000000
+0000000000000000000000000000000000000000000000000000000000000000
+0000000000000000000000000000000000000000000000000000000000000000
+0000000000000000000000000000000000000000000000000000000000000000
+0000000000000000000000000000000000000000000000000000000000000000
+0000000000000000000000000000000000000000000000000000000000000000
+0000000000000000000000000000000000000000000000000000000000000000
+0000000000000000000000000000000000000000000000000000000000000000
+0000000000000000000000000000000000000000000000000000000000000000
+0000000000000000000000000000000000000000000000000000000000000000
+0000000000000000000000000000000000000000000000000000000000000000
+0000000000000000000000000000000000000000000000000000000000000000
+0000000000000000000000000000000000000000000000000000000000000000
+0000000000000000000000000000000000000000000000000000000000000000
+0000000000000000000000000000000000000000000000000000000000000000
+0000000000000000000000000000000000000000000000000000000000000000
+0000000000000000000000000000000000000000000000000000000000000000
+0000000000000000000000000000000000000000000000000000000000000000
+0000000000000000000000000000000000000000000000000000000000000000
+0000000000000000000000000000000000000000000000000000000000000000
diff -ruN a/tests/cases/holdoff/tones.hex b/tests/cases/holdoff/tones.hex
--- a/tests/cases/holdoff/tones.hex
+++ b/tests/cases/holdoff/tones.hex
@@ -0,0 +1,64 @@
+eeed000
+d01dc00
+8cec000
+9be0400
+8903400
+a607800
+fee7c00
+d6f9c00
+8678400
+a5fd400
+9da7400
+a89c800
+b014400
+e821400
+bb09800
+8f8d000
+f9a7c00
+8412c00
+892cc00
+ea3ac00
+fe34c00
+f370400
+b77c800
+d677c00
+8dfac00
+d0c3800
+9ac3400
+f2cac00
+c363400
+c305000
+ab64c00
+8e4a400
+fd77400
+b093000
+d863c00
+b819800
+9cba800
+ec3f400
+d80ac00
+ced1400
+88e2c00
+88a2400
+ca10c00
+d439800
+f67d800
+ebd3c00
+e34d000
+8a9a800
+eb8d800
+f571000
+b19fc00
+88ca000
+e66c000
+d87f000
+a27dc00
+aea4400
+c5d3400
+c0e7800
+9e79400
+96efc00
+af4ec00
+96c9400
+b527400
+a474c00
--- a/tests/cases/strobe_holdoff.hex
+++ b/tests/cases/strobe_holdoff.hex
@@ -0,0 +1,3 @@
+0e
+0f
+0e
