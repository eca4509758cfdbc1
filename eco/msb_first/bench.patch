--- a/model/scppm_model.py
+++ b/model/scppm_model.py
@@ -754,14 +754,14 @@
 
 
 def output_words(u, passed, iterations):
-    """78 data words and the status word, sequence number and framing bit 0."""
+    """78 data words, first bit at bit 31, and the status word, sequence number and framing bit 0."""
     words = []
     for n in range(DATA_WORDS):
         word = 0
         for b in range(32):
             k = 32 * n + b
             if k < INFO_BITS:
-                word |= u[k] << b
+                word |= u[k] << (31 - b)
         words.append(word)
     words.append(int(passed) | iterations << 4)
     return words
--- a/model/make_cases.py
+++ b/model/make_cases.py
@@ -116,7 +116,7 @@
         output, iterations, passed = model.decode_codeword(
             counts, settings["scale"], settings["limit"], settings["early"], settings["engines"])
         words.extend(output)
-        errors = sum(((output[k // 32] >> (k % 32)) & 1) != bit
+        errors = sum(((output[k // 32] >> (31 - k % 32)) & 1) != bit
                      for k, bit in enumerate(codewords[index][0]))
         results.append((iterations, passed, errors))
     return words, results
--- a/model/README.rst
+++ b/model/README.rst
@@ -80,8 +80,10 @@
                                   slot_data[95:0] of one beat
    <case>.scale.hex               SCALE, 2 hex digits
    <case>.<config>.expect.hex     79 lines a codeword of 8 hex digits, the
-                                  78 data words and the status word with the
-                                  sequence number and framing bit at 0
+                                  78 data words, information bit 32n+b in
+                                  bit 31-b of word n, and the status word
+                                  with the sequence number and framing bit
+                                  at 0
    cases.txt                      settings of every configuration, and the
                                   iterations, CRC result and bit errors of
                                   every codeword
--- a/tb/scppm_dec_tb.sv
+++ b/tb/scppm_dec_tb.sv
@@ -435,8 +435,8 @@
       if (status[31:16] != 0 || status[15:8] != 0 || status[3:1] != 0
           || status[7:4] == 0 || status[7:4] > 10)
         bench_fail($sformatf("%s: status word %0d is 0x%08h", path, n, status));
-      if (expect_memory[base + n * WORDS_PER_CODEWORD + 77][31:22] != 0)
-        bench_fail($sformatf("%s: data word 77 of codeword %0d is wider than 22 bits", path, n));
+      if (expect_memory[base + n * WORDS_PER_CODEWORD + 77][9:0] != 0)
+        bench_fail($sformatf("%s: data word 77 of codeword %0d has bits 9 to 0 set", path, n));
     end
     set_loaded[set] = 1;
   endtask
--- a/tb/dec_sink.sv
+++ b/tb/dec_sink.sv
@@ -112,6 +112,11 @@
     if (expected.size() == 0)
       bench_fail($sformatf("unexpected word 0x%08h (last %b)", dec_data, dec_last));
     want = expected.pop_front();
+
+    // Zero tail of word 77
+    if (word_index == WORDS_PER_CODEWORD - 2 && !dec_last && dec_data[9:0] !== '0)
+      bench_fail($sformatf("%s word %0d: got 0x%08h, bits 9 to 0 must be zero",
+                           label[0], word_index, dec_data));
     if (dec_last !== want.last || dec_data !== want.data)
       bench_fail($sformatf("%s word %0d: got 0x%08h last %b, expected 0x%08h last %b",
                            label[0], word_index, dec_data, dec_last, want.data, want.last));
--- a/tb/README.rst
+++ b/tb/README.rst
@@ -63,9 +63,12 @@
 a beat other than beat 1 of a codeword waits more than three cycles
 after the beat before it. The sink compares every word and its dec_last
 with the expectation, checks that a word offered is held until it is
-taken, and fails on a word that no codeword explains. The AHB-Lite
-manager checks ahb_hreadyout and ahb_hresp in every cycle, also during
-reset. slot_ready and dec_valid must be low while core_rst_n is low.
+taken, and fails on a word that no codeword explains. Data words carry
+their first information bit in bit 31, and the sink also checks on its
+own that bits 9 to 0 of data word 77, after information bit 2,485, are
+zero. The AHB-Lite manager checks ahb_hreadyout and ahb_hresp in every
+cycle, also during reset. slot_ready and dec_valid must be low while
+core_rst_n is low.
 
 From the first reset on, slot_ready, dec_valid, dec_last,
 ahb_hreadyout, ahb_hresp and ahb_irq must never be unknown, nor dec_data
