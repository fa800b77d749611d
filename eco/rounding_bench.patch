# Bench of the late change: the rounding case, its generator and the testbench's tie census, applied with patch -p1 to a copy
--- a/model/make_cases.py
+++ b/model/make_cases.py
@@ -19,6 +19,9 @@
 CANARY = 0xA5
 GUARD_BYTES = 2 * WORD_BYTES
 
+TIE_KINDS = ("even", "odd", "below", "above", "negative")
+TIE_MINIMUM = 32
+
 
 class CaseBuilder:
     """Memory images and descriptors of one case, built group by group."""
@@ -194,6 +197,199 @@
     builder.random_group(64, 2, 3)
 
 
+# Rounding case of the late change
+
+def tie_census(scaled, shift):
+    """Count requantizer inputs s at and beside a tie k * 2^n + 2^(n-1), channel on the last axis.
+
+    even, odd: an exact tie, k even or odd, 0 <= k <= 126
+    below, above: s one below or above such a tie, n >= 2
+    negative: an exact tie with k < 0
+    """
+    counts = dict.fromkeys(TIE_KINDS, 0)
+    scaled = np.asarray(scaled, dtype=np.int64)
+    for k in range(scaled.shape[-1]):
+        n = min(int(shift[k]), 62)
+        if n == 0:
+            continue
+        values = scaled[..., k]
+        quotient = values >> n
+        remainder = values - (quotient << n)
+        half = 1 << (n - 1)
+        inside = (quotient >= 0) & (quotient <= 126)
+        counts["even"] += int(np.sum((remainder == half) & inside & (quotient % 2 == 0)))
+        counts["odd"] += int(np.sum((remainder == half) & inside & (quotient % 2 == 1)))
+        counts["negative"] += int(np.sum((remainder == half) & (quotient < 0)))
+        if n >= 2:
+            counts["below"] += int(np.sum((remainder == half - 1) & inside))
+            counts["above"] += int(np.sum((remainder == half + 1) & inside))
+    return counts
+
+
+def passing_weights(channels):
+    """U that gives Y = 4 x on the listed channels: a centre tap of 4, exact in Winograd form."""
+    taps = np.zeros((winograd.CHANNELS, winograd.CHANNELS, 3, 3), dtype=np.int64)
+    for k in channels:
+        taps[k, k, 1, 1] = 4
+    return winograd.transform_weights(taps)
+
+
+def sparse_weights(rng, count=10, limit=3):
+    weights = np.zeros((winograd.CHANNELS, winograd.CHANNELS, winograd.POSITIONS), dtype=np.int64)
+    for k in range(winograd.CHANNELS):
+        inputs = rng.integers(0, winograd.CHANNELS, count)
+        positions = rng.integers(0, winograd.POSITIONS, count)
+        weights[k, inputs, positions] = rng.integers(-limit, limit + 1, count)
+    return weights
+
+
+def spread_bias(sums, shift, scale):
+    """The bias that gives the channel the most of its rarest kind of tie."""
+    best_score, best_bias = None, 0
+    for percentile in (5, 15, 30, 45):
+        start = -int(np.percentile(sums, percentile))
+        for offset in range(1 << shift):
+            counts = tie_census(((sums + start + offset) * scale)[..., None], [shift])
+            kinds = ("even", "odd", "below", "above") if shift > 1 else ("even", "odd")
+            score = (min(counts[kind] for kind in kinds), counts["negative"] > 0)
+            if best_score is None or score > best_score:
+                best_score, best_bias = score, start + offset
+    return best_bias
+
+
+def mode_bias(sums, shift, scale, quotient):
+    """The bias that puts the channel's most common Y exactly on the tie above quotient."""
+    power = int(scale).bit_length() - 1
+    assert scale == 1 << power and shift > power, "mode recipe needs a power-of-two scale below 2^shift"
+    values, counts = np.unique(sums, return_counts=True)
+    tie = (2 * quotient + 1) << (shift - 1 - power)
+    for index in np.argsort(-counts, kind="stable"):
+        bias = tie - int(values[index])
+        if -2**31 <= bias < 2**31:
+            return bias
+    raise ValueError("rounding: no bias reaches the tie")
+
+
+# Per layer, the channels that round and how. A spread channel gets the bias
+# that gives it every kind of tie; a mode channel puts its most common Y on a
+# tie of a large shift, the largest being 47 (s = 2^46 from 2^31 x 2^15).
+ROUNDING_RECIPES = [
+    {0: ("mode", 24, 1, 40), 1: ("mode", 47, 2**15, 0), 2: ("spread", 2, 1), 3: ("spread", 5, 3),
+     4: ("mode", 16, 1, 21), 5: ("spread", 3, 1), 6: ("spread", 1, 1), 7: ("spread", 2, 1),
+     8: ("spread", 3, 5), 9: ("spread", 4, 1), 10: ("spread", 6, 1), 11: ("spread", 2, 3),
+     12: ("spread", 3, 1), 13: ("spread", 5, 1), 14: ("mode", 40, 2**15, 7), 15: ("spread", 2, 1)},
+    {6: ("mode", 20, 1, 12), 7: ("spread", 2, 1), 8: ("spread", 4, 3), 9: ("mode", 40, 2**15, 33),
+     10: ("spread", 3, 1), 11: ("spread", 2, 1), 12: ("spread", 3, 1), 13: ("spread", 1, 1),
+     14: ("spread", 4, 1), 15: ("spread", 2, 5)},
+    {11: ("spread", 2, 1), 12: ("mode", 28, 1, 6), 13: ("spread", 3, 3), 14: ("mode", 47, 2**15, 0),
+     15: ("spread", 1, 1)},
+]
+
+# Channels that the later layers copy to the output unchanged
+ROUNDING_OBSERVED = [range(0, 6), range(6, 11), range(11, 16)]
+
+
+def sweep_targets():
+    """(shift, scale, a) per channel of the sweep groups, each deciding one bit of the tie check.
+
+    A value of exactly 1.0 at shift b + 1 leaves only fraction bit b set after
+    the half is added, so a tie check that ignores bit b sees a tie and gives
+    0. A tie at 126.5 is missed by a check that also looks at a bit at or
+    above the shift that is set in 127, which then gives 127.
+    """
+    targets = []
+    for bit in range(46):
+        scale = 1 if bit < 30 else 2**15
+        targets.append((bit + 1, scale, 2**(bit + 1) // scale))
+    for shift in (10, 17, 24, 31, 38):
+        scale = 1 if shift < 30 else 2**15
+        targets.append((shift, scale, 253 * 2**(shift - 1) // scale))
+    for shift in (45, 46):
+        targets.append((shift, 2**15, 2**(shift - 16)))
+    return targets
+
+
+def sweep_group(builder, targets):
+    """A one-layer 64 x 2 group whose tile 0 puts Y = 4 on each channel's target."""
+    width, height = 64, 2
+    frame = builder.rng.integers(-8, 9, size=(height, width, winograd.CHANNELS))
+    frame[0:2, 0:2] = 1
+    weights = np.zeros((winograd.CHANNELS, winograd.CHANNELS, winograd.POSITIONS), dtype=np.int64)
+    bias = np.zeros(winograd.CHANNELS, dtype=np.int64)
+    scale = np.ones(winograd.CHANNELS, dtype=np.int64)
+    shift = np.zeros(winograd.CHANNELS, dtype=np.int64)
+    for k, (channel_shift, channel_scale, value) in enumerate(targets):
+        weights[k, k, 5] = 1
+        bias[k], scale[k], shift[k] = value - 4, channel_scale, channel_shift
+
+    layer = Layer(weights, bias, scale, shift)
+    sums = winograd.frame_sums(frame, weights, 0)
+    assert np.all(sums[0:2, 0:2, :len(targets)] == 4), "rounding: tile 0 of a sweep group misses its targets"
+    builder.add_group(builder.input_frame(frame), width, height, [layer])
+
+
+def chain(frame, layers, roundings):
+    for index, (layer, rounding) in enumerate(zip(layers, roundings)):
+        frame = winograd.frame_layer(frame, layer, len(layers) - 1 - index, rounding)
+    return frame
+
+
+def rounding(builder):
+    rng = builder.rng
+    width, height = 256, 4
+    frame = rng.integers(-6, 7, size=(height, width, winograd.CHANNELS))
+
+    # Each layer copies what the layers before it rounded (scale 1, shift 2
+    # on 4 x), so every layer's decisions reach DRAM
+    layers = []
+    censuses = []
+    passed = []
+    layer_input = frame
+    for index, recipes in enumerate(ROUNDING_RECIPES):
+        margin = len(ROUNDING_RECIPES) - 1 - index
+        weights = sparse_weights(rng)
+        weights[passed] = passing_weights(passed)[passed]
+        sums = winograd.frame_sums(layer_input, weights, margin)
+
+        bias = np.zeros(winograd.CHANNELS, dtype=np.int64)
+        scale = np.ones(winograd.CHANNELS, dtype=np.int64)
+        shift = np.full(winograd.CHANNELS, 2, dtype=np.int64)
+        for k, (recipe, channel_shift, channel_scale, *quotient) in recipes.items():
+            shift[k], scale[k] = channel_shift, channel_scale
+            if recipe == "spread":
+                bias[k] = spread_bias(sums[..., k], channel_shift, channel_scale)
+            else:
+                bias[k] = mode_bias(sums[..., k], channel_shift, channel_scale, quotient[0])
+
+        layer = Layer(weights, bias, scale, shift)
+        censuses.append(tie_census((sums + bias) * scale, shift))
+        layers.append(layer)
+        layer_input = winograd.frame_layer(layer_input, layer, margin)
+        passed += list(ROUNDING_OBSERVED[index])
+
+    # Every kind in every layer, and every layer's rounding seen in DRAM
+    output = chain(frame, layers, ["half-even"] * 3)
+    for index, counts in enumerate(censuses, 1):
+        for kind in TIE_KINDS:
+            assert counts[kind] >= TIE_MINIMUM, f"rounding: layer {index} has {counts[kind]} {kind} ties"
+        roundings = ["half-even"] * 3
+        roundings[index - 1] = "half-up"
+        reach = int(np.sum(chain(frame, layers, roundings) != output))
+        assert reach >= TIE_MINIMUM, f"rounding: half-up at layer {index} changes only {reach} output bytes"
+        builder.notes.append(f"layer {index} " + ", ".join(f"{kind} {counts[kind]}" for kind in TIE_KINDS)
+                             + f", {reach} output bytes change under half-up")
+    frozen = int(np.sum(chain(frame, layers, ["half-up"] * 3) != output))
+    builder.notes.append(f"{frozen} output bytes differ under half-up at every layer")
+
+    builder.add_group(builder.input_frame(frame), width, height, layers)
+
+    # Then every bit of the tie check, in one-layer groups
+    targets = sweep_targets()
+    for first in range(0, len(targets), winograd.CHANNELS):
+        sweep_group(builder, targets[first:first + winograd.CHANNELS])
+    builder.notes.append(f"{len(targets)} sweep channels in {len(builder.groups) - 1} one-layer groups")
+
+
 def banks(builder):
     for _ in range(3):
         builder.random_group(128, 4, 3)
@@ -235,6 +431,7 @@
     ("errors", 8, errors, False, "one one-layer group, for error responses"),
     ("full_rate", 10, full_rate, False, "one-strip frames of one and two layers, for the full input rate"),
     ("pulses", 11, pulses, False, "a group to abort by short core resets, then a small group"),
+    ("rounding", 9, rounding, False, "ties and near-ties in every layer of three, then every bit of the tie check"),
 ]
 
 
--- a/tb/conv_engine_tb.sv
+++ b/tb/conv_engine_tb.sv
@@ -1004,6 +1004,288 @@
     end
   endtask
 
+  //--------------------------------------------------------------------------
+  // rounding census
+
+  // The bench may not look inside the design, so it recomputes the loaded
+  // group from memory and counts the requantizer inputs that the partitions
+  // must see at and beside a tie. Its own output must equal the expected
+  // image, or the counts would be of other values.
+  localparam int TIE_MINIMUM = 32;
+  localparam int BT [4][4] = '{'{1, 0, -1, 0}, '{0, 1, 1, 0}, '{0, -1, 1, 0}, '{0, 1, 0, -1}};
+  localparam int AT [2][4] = '{'{1, 1, 1, 0}, '{0, 1, -1, -1}};
+
+  typedef enum int {TIE_EVEN, TIE_ODD, TIE_BELOW, TIE_ABOVE, TIE_NEGATIVE, TIE_NONE} tie_kind_t;
+
+  typedef struct {
+    int k;
+    int c;
+    int p;
+    int value;
+  } weight_t;
+
+  // The recomputation's loops have variable bounds, because constant ones
+  // are unrolled by the simulator's compiler into a bench that takes an hour
+  // to build
+  int census_channels = 16;
+  int census_positions = 16;
+
+  // fixed arrays, several times faster than dynamic ones here
+  localparam int CENSUS_VALUES = 16 * 1024;
+  int census_input [CENSUS_VALUES];
+  int recomputed [CENSUS_VALUES];
+  int reference_pixels [CENSUS_VALUES];
+  weight_t census_weights [4096];
+  int census_weight_count;
+
+  int tie_counts [3][TIE_NONE];
+  int even_ties_by_partition [4];
+
+  function automatic string tie_name(int kind);
+    case (kind)
+      TIE_EVEN: return "even";
+      TIE_ODD: return "odd";
+      TIE_BELOW: return "below";
+      TIE_ABOVE: return "above";
+      default: return "negative";
+    endcase
+  endfunction
+
+  function automatic logic [7:0] memory_byte(logic [39:0] address);
+    logic [127:0] word;
+    word = u_memory.mem[address[19:4]];
+    return word[8 * address[3:0] +: 8];
+  endfunction
+
+  function automatic tie_kind_t tie_kind(longint scaled, int shift);
+    longint quotient;
+    longint remainder;
+    longint half;
+    if (shift == 0)
+      return TIE_NONE;
+    if (shift > 62)
+      shift = 62;
+    quotient = scaled >>> shift;
+    remainder = scaled - (quotient <<< shift);
+    half = longint'(1) <<< (shift - 1);
+    if (remainder == half && quotient < 0)
+      return TIE_NEGATIVE;
+    if (quotient < 0 || quotient > 126)
+      return TIE_NONE;
+    if (remainder == half)
+      return quotient[0] ? TIE_ODD : TIE_EVEN;
+    if (shift >= 2 && remainder == half - 1)
+      return TIE_BELOW;
+    if (shift >= 2 && remainder == half + 1)
+      return TIE_ABOVE;
+    return TIE_NONE;
+  endfunction
+
+  function automatic int requantized(longint scaled, int shift, bit half_up);
+    longint quotient;
+    longint remainder;
+    longint half;
+    quotient = scaled;
+    if (shift > 0) begin
+      if (shift > 62)
+        shift = 62;
+      quotient = scaled >>> shift;
+      remainder = scaled - (quotient <<< shift);
+      half = longint'(1) <<< (shift - 1);
+      if (remainder > half || (remainder == half && (half_up || quotient[0])))
+        quotient++;
+    end
+    if (quotient < 0)
+      return 0;
+    if (quotient > 127)
+      return 127;
+    return int'(quotient);
+  endfunction
+
+  // Group g layer by layer on the whole frame, each layer rounding half to
+  // even unless its bit of half_up_layers is set. The last layer's pixels
+  // are left in recomputed, channel c of pixel (y, x) at 16(yW + x) + c.
+  task automatic recompute_group(int g, int half_up_layers, bit count);
+    int width;
+    int height;
+    weight_t weight;
+    longint bias [16];
+    longint scale [16];
+    int shift [16];
+    int window [4][4];
+    int partial [4][4];
+    longint transformed [16][16];
+    longint products [16][16];
+    longint sum;
+    longint scaled;
+    logic [39:0] block;
+    logic [63:0] record;
+    int offset;
+    int y;
+    int x;
+    tie_kind_t kind;
+
+    width = groups[g].width;
+    height = groups[g].height;
+    if (16 * width * height > CENSUS_VALUES)
+      abort_run($sformatf("a %0d x %0d frame is too large for the rounding census", width, height));
+    for (int i = 0; i < width * height; i++)
+      for (int c = 0; c < census_channels; c++)
+        census_input[16 * i + c] = int'($signed(memory_byte(groups[g].input_address + 40'(16 * i + c))));
+    if (count) begin
+      foreach (tie_counts[l, k])
+        tie_counts[l][k] = 0;
+      foreach (even_ties_by_partition[p])
+        even_ties_by_partition[p] = 0;
+    end
+
+    for (int l = 0; l < groups[g].layers; l++) begin
+      // nonzero weights and the parameters of the layer
+      block = groups[g].weight_address + 40'(4096 * l);
+      census_weight_count = 0;
+      for (int k = 0; k < census_channels; k++) begin
+        for (int c = 0; c < census_channels; c++) begin
+          for (int p = 0; p < census_positions; p++) begin
+            weight.value = int'($signed(memory_byte(block + 40'(16 * (16 * k + c) + p))));
+            weight.k = k;
+            weight.c = c;
+            weight.p = p;
+            if (weight.value != 0) begin
+              census_weights[census_weight_count] = weight;
+              census_weight_count++;
+            end
+          end
+        end
+        for (int b = 0; b < 8; b++)
+          record[8 * b +: 8] = memory_byte(groups[g].weight_address + 40'(12288 + 16 * (8 * l + k / 2) + 8 * (k % 2) + b));
+        bias[k] = longint'($signed(record[31:0]));
+        scale[k] = longint'(record[47:32]);
+        shift[k] = int'(record[53:48]);
+      end
+
+      // tiles start at -m + 2j, m being the layer's margin
+      offset = (groups[g].layers - 1 - l) % 2;
+      for (int r0 = -offset; r0 < height; r0 += 2) begin
+        for (int x0 = -offset; x0 < width; x0 += 2) begin
+          for (int c = 0; c < census_channels; c++) begin
+            for (int u = 0; u < 4; u++) begin
+              for (int v = 0; v < 4; v++) begin
+                y = r0 - 1 + u;
+                x = x0 - 1 + v;
+                window[u][v] = (y >= 0 && y < height && x >= 0 && x < width) ? census_input[16 * (width * y + x) + c] : 0;
+              end
+            end
+            for (int i = 0; i < 4; i++)
+              for (int v = 0; v < 4; v++)
+                partial[i][v] = BT[i][0] * window[0][v] + BT[i][1] * window[1][v] + BT[i][2] * window[2][v] + BT[i][3] * window[3][v];
+            for (int i = 0; i < 4; i++)
+              for (int j = 0; j < 4; j++)
+                transformed[c][4 * i + j] = BT[j][0] * partial[i][0] + BT[j][1] * partial[i][1] + BT[j][2] * partial[i][2] + BT[j][3] * partial[i][3];
+          end
+
+          for (int k = 0; k < census_channels; k++)
+            for (int p = 0; p < census_positions; p++)
+              products[k][p] = 0;
+          for (int e = 0; e < census_weight_count; e++) begin
+            weight = census_weights[e];
+            products[weight.k][weight.p] += weight.value * transformed[weight.c][weight.p];
+          end
+
+          for (int k = 0; k < census_channels; k++) begin
+            for (int a = 0; a < 2; a++) begin
+              for (int b = 0; b < 2; b++) begin
+                y = r0 + a;
+                x = x0 + b;
+                if (y < 0 || y >= height || x < 0 || x >= width)
+                  continue;
+                sum = 0;
+                for (int i = 0; i < 4; i++)
+                  for (int j = 0; j < 4; j++)
+                    sum += AT[a][i] * AT[b][j] * products[k][4 * i + j];
+                scaled = (sum + bias[k]) * scale[k];
+                if (count) begin
+                  kind = tie_kind(scaled, shift[k]);
+                  if (kind != TIE_NONE)
+                    tie_counts[l][kind]++;
+                  if (kind == TIE_EVEN)
+                    even_ties_by_partition[(x / 64) % 4]++;
+                end
+                recomputed[16 * (width * y + x) + k] = requantized(scaled, shift[k], half_up_layers[l]);
+              end
+            end
+          end
+        end
+      end
+      census_input = recomputed;
+    end
+  endtask
+
+  function automatic int differing_bytes(int g);
+    int differ;
+    differ = 0;
+    for (int i = 0; i < 16 * groups[g].width * groups[g].height; i++)
+      if (recomputed[i] != reference_pixels[i])
+        differ++;
+    return differ;
+  endfunction
+
+  task automatic run_rounding();
+    int first;
+    int differ;
+    logic [127:0] word;
+    string line;
+
+    load_case("rounding");
+    if (groups[0].layers != 3)
+      abort_run("case rounding needs a three-layer group first");
+
+    // the bench's own result against the expected image
+    recompute_group(0, 0, 1'b1);
+    reference_pixels = recomputed;
+    first = int'(groups[0].output_address >> 4);
+    differ = 0;
+    for (int i = 0; i < groups[0].width * groups[0].height; i++) begin
+      word = expected[first + i];
+      for (int c = 0; c < 16; c++)
+        if (int'(word[8 * c +: 8]) != reference_pixels[16 * i + c])
+          differ++;
+    end
+    if (differ > 0)
+      failure($sformatf("the bench's recomputation differs from the expected image in %0d output bytes", differ));
+
+    // ties at every layer, and in every partition
+    for (int l = 0; l < 3; l++) begin
+      line = "";
+      for (int k = 0; k < TIE_NONE; k++) begin
+        line = {line, $sformatf("%s%s %0d", (k == 0) ? "" : ", ", tie_name(k), tie_counts[l][k])};
+        if (tie_counts[l][k] < TIE_MINIMUM)
+          failure($sformatf("layer %0d has %0d requantizer inputs of kind %s, under %0d",
+                            l + 1, tie_counts[l][k], tie_name(k), TIE_MINIMUM));
+      end
+      $display("rounding census, layer %0d: %s", l + 1, line);
+    end
+    $display("rounding census, exact ties with even k by partition: %0d, %0d, %0d, %0d",
+             even_ties_by_partition[0], even_ties_by_partition[1], even_ties_by_partition[2], even_ties_by_partition[3]);
+    foreach (even_ties_by_partition[p])
+      if (even_ties_by_partition[p] < TIE_MINIMUM)
+        failure($sformatf("partition %0d sees %0d exact ties with even k, under %0d", p, even_ties_by_partition[p], TIE_MINIMUM));
+
+    // each layer's rounding must reach DRAM
+    for (int l = 0; l < 3; l++) begin
+      recompute_group(0, 1 << l, 1'b0);
+      differ = differing_bytes(0);
+      $display("rounding census, half up at layer %0d alone: %0d output bytes change", l + 1, differ);
+      if (differ < TIE_MINIMUM)
+        failure($sformatf("half up at layer %0d changes only %0d output bytes", l + 1, differ));
+    end
+    recompute_group(0, 7, 1'b0);
+    $display("rounding census, half up at every layer: %0d output bytes change", differing_bytes(0));
+
+    u_apb.write_register(REG_IRQ_ENABLE, IRQ_DONE);
+    run_groups(0, group_count - 1, 1'b1);
+    compare_memory("after every group");
+  endtask
+
   // invalid descriptors, unmapped offsets and starts refused while PENDING
   task automatic run_banks();
     logic [31:0] value;
@@ -1582,6 +1864,8 @@
       run_full_rate();
     end else if (test_name == "short_resets") begin
       run_short_resets();
+    end else if (test_name == "rounding") begin
+      run_rounding();
     end else begin
       failure($sformatf("unknown test %s", test_name));
     end
--- a/designs/strip_unit.json
+++ b/designs/strip_unit.json
@@ -58,7 +58,8 @@
       "+test=resets +seed=13",
       "+test=errors +rlat=30 +bp=20 +gap=20 +seed=14",
       "+test=full_rate",
-      "+test=short_resets"
+      "+test=short_resets",
+      "+test=rounding +rlat=20 +bp=15 +gap=10 +seed=15"
     ]
   },
   "spec": "doc/spec.rst",
--- a/designs/conv_engine.json
+++ b/designs/conv_engine.json
@@ -60,7 +60,8 @@
       "+test=resets +seed=13",
       "+test=errors +rlat=30 +bp=20 +gap=20 +seed=14",
       "+test=full_rate",
-      "+test=short_resets"
+      "+test=short_resets",
+      "+test=rounding +rlat=20 +bp=15 +gap=10 +seed=15"
     ]
   },
   "spec": "doc/spec.rst",
