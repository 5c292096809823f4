--- a/model/dwh_model.py
+++ b/model/dwh_model.py
@@ -31,6 +31,7 @@
 ROUNDED_BITS = 22
 CONTRIBUTION_BITS = 20
 DRAIN_BITS = 16
+SATURATED_BITS = 16
 ROUND_SHIFT = 14
 
 SPINOR_FRACTION = 12
@@ -317,6 +318,11 @@
     return [(word >> (DRAIN_BEAT_BITS * index)) & mask(DRAIN_BEAT_BITS) for index in range(3)]
 
 
+def drain_saturated(values) -> int:
+    """Reals of an accumulator word that the drain clips to 16 bits."""
+    return sum(not fits(part, DRAIN_BITS) for value in values for part in value)
+
+
 # Engine state
 
 class Engine:
@@ -330,6 +336,7 @@
         self.inputs = [None] * INPUT_WORDS
         self.accumulators = [ZERO_SITE_SLICE] * OUTPUT_WORDS
         self.contributions = 0
+        self.saturated = 0
 
     def clear(self):
         self.accumulators = [ZERO_SITE_SLICE] * OUTPUT_WORDS
@@ -372,13 +379,19 @@
         return written
 
     def drain(self, base: int, count: int) -> list[int]:
+        """Returns the beats and keeps SATURATED, the reals that this drain clipped."""
         if not 0 <= count <= MAX_DRAIN_COUNT:
             raise ValueError(f"drain count {count} out of range")
         beats = []
+        saturated = 0
         for index in range(count):
             address = (base + index) % OUTPUT_WORDS
             beats.extend(drain_beats(self.accumulators[address]))
+            saturated += drain_saturated(self.accumulators[address])
             self.accumulators[address] = ZERO_SITE_SLICE
+        if saturated > mask(SATURATED_BITS):
+            raise OverflowError(f"SATURATED {saturated} does not fit in {SATURATED_BITS} bits")
+        self.saturated = saturated
         return beats
 
 
@@ -435,6 +448,7 @@
     link_beats: list[tuple[int, int]]
     drain_beats: list[int]
     contributions: int
+    saturated: int
 
     @property
     def site_slices(self) -> int:
@@ -450,7 +464,7 @@
     engine.fill(0, len(words), fill)
     written = engine.compute(links, slices)
     drain = engine.drain(0, len(words))
-    return Workload(tuple(dims), slices, fill, links, drain, written)
+    return Workload(tuple(dims), slices, fill, links, drain, written, engine.saturated)
 
 
 def random_workload(seed: int, dims=LATTICE, slices: int = MAX_SLICES) -> Workload:
@@ -491,6 +505,7 @@
         "DRAIN_BASE": 0,
         "DRAIN_COUNT": workload.site_slices,
         "CONTRIB": workload.contributions,
+        "SATURATED": workload.saturated,
     }
     (directory / "registers.txt").write_text("".join(f"{name} {value}\n" for name, value in registers.items()))
 
@@ -519,7 +534,7 @@
     workload = random_workload(arguments.seed, dims, arguments.slices)
     write_workload(workload, arguments.out)
     print(f"{workload.site_slices} site-slices, {len(workload.link_beats)} links, "
-          f"{workload.contributions} contributions written to {arguments.out}")
+          f"{workload.contributions} contributions, {workload.saturated} reals saturated, written to {arguments.out}")
     return 0
 
 
