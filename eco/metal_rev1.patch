Metal revision 1: METAL_REV reads revision 1, and its bit 4 is set by a SCRATCH write until a core reset.
Apply it with patch -p1 to a copy of the repository.

diff -ruN a/rtl/cvd_regs.sv b/rtl/cvd_regs.sv
--- a/rtl/cvd_regs.sv
+++ b/rtl/cvd_regs.sv
@@ -61,6 +61,7 @@
 
   // Register state
   logic [31:0]               scratch;
+  logic                      scratch_written;
   logic                      fill_error_flag;
   logic [2:0]                fill_error_first;
   logic [COUNTERS-1:0][31:0] count;
@@ -112,6 +113,15 @@
     end
   end
 
+  // Flag a SCRATCH write until the next core reset
+  always_ff @(posedge clk) begin
+    if (rst) begin
+      scratch_written <= 1'b0;
+    end else if (write_scratch) begin
+      scratch_written <= 1'b1;
+    end
+  end
+
   // Apply a clear before an error of the same cycle, so that the error is kept
   always_ff @(posedge clk) begin
     if (rst) begin
@@ -147,7 +157,9 @@
   // Metal revision
   logic [7:0] metal_rev;
 
-  cvd_metal_rev u_metal_rev (
+  cvd_metal_rev #(
+    .VALUE (8'h01)
+  ) u_metal_rev (
     .value (metal_rev)
   );
 
@@ -166,7 +178,7 @@
       ADDR_WALK_COUNT: read_value = count[3];
       ADDR_FILL_COUNT: read_value = count[4];
       ADDR_FILL_ERROR_COUNT: read_value = count[5];
-      ADDR_METAL_REV: read_value = {24'd0, metal_rev};
+      ADDR_METAL_REV: read_value = {24'd0, metal_rev[7:5], scratch_written, metal_rev[3:0]};
       default: read_value = 32'd0;
     endcase
   end
diff -ruN a/tb/mattock_cvd_tests.svh b/tb/mattock_cvd_tests.svh
--- a/tb/mattock_cvd_tests.svh
+++ b/tb/mattock_cvd_tests.svh
@@ -886,6 +886,7 @@
       hit(1, triangle, 0, -1, 0);
     end
     drain("hits after core reset 2");
+    expect_register(METAL_REV, 32'h11, "METAL_REV after the SCRATCH write across core reset 2");
 
     // Reset with no access in flight, then a read in the first cfg_clk cycle after it
     note("core reset 3: a read of ID in the first cfg_clk cycle after it");
@@ -900,6 +901,7 @@
       fail($sformatf("ID read in the first cycle after core reset 3 gave %08h", value));
     end
     drain("after core reset 3");
+    expect_register(METAL_REV, 32'h01, "METAL_REV after core reset 3");
 
     // Reset late in a read, when the core may already have answered it
     note("core reset 4: late in a HIT_COUNT read");
@@ -1342,7 +1344,7 @@
     note("registers after reset");
     expect_register(STATUS, 32'h0, "STATUS after reset");
     expect_register(FILL_ERROR, 32'h0, "FILL_ERROR after reset");
-    expect_register(METAL_REV, 32'h0, "METAL_REV after reset");
+    expect_register(METAL_REV, 32'h01, "METAL_REV after reset");
     for (logic [7:0] address = HIT_COUNT; address <= FILL_ERROR_COUNT + unroll_guard; address += 4) begin
       expect_register(address, 32'h0, "counter after reset");
     end
@@ -1352,6 +1354,7 @@
       reg_write_word(SCRATCH, patterns[index]);
       expect_register(SCRATCH, patterns[index], "SCRATCH");
     end
+    expect_register(METAL_REV, 32'h11, "METAL_REV after SCRATCH writes");
 
     note("writes to ID, STATUS and METAL_REV change nothing");
     reg_read(ID, value);
@@ -1360,7 +1363,9 @@
     reg_write_word(STATUS, 32'hffff_ffff);
     expect_register(STATUS, 32'h0, "STATUS after a write");
     reg_write_word(METAL_REV, 32'hffff_ffff);
-    expect_register(METAL_REV, 32'h0, "METAL_REV after a write");
+    expect_register(METAL_REV, 32'h11, "METAL_REV after a write of ones");
+    reg_write_word(METAL_REV, 32'h0);
+    expect_register(METAL_REV, 32'h11, "METAL_REV after a write of zero");
 
     note("unmapped addresses read zero and take no write");
     for (int index = 0; index < $size(unmapped) + unroll_guard; index++) begin
