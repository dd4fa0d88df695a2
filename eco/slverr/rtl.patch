--- a/rtl/genzano_lfc_regs.sv
+++ b/rtl/genzano_lfc_regs.sv
@@ -1,4 +1,5 @@
 // AXI4-Lite register set on axi_clk: format enables, slot status and the error counters.
+// An access to an offset that names no register, or a write to the read-only status, answers SLVERR.
 // Write address and write data are each held until both have arrived, and the write is done at the next
 // edge together with BVALID. A read takes a copy of every readable value at its AR handshake edge and
 // returns the addressed one a cycle later, so the address input goes straight into a flop. The counters
@@ -49,6 +50,7 @@
   localparam logic [9:0] WORD_ERROR_FIRST = 10'h004;
 
   localparam logic [1:0] RESPONSE_OKAY = 2'b00;
+  localparam logic [1:0] RESPONSE_SLVERR = 2'b10;
 
   logic write_address_clk;
   logic write_data_clk;
@@ -81,9 +83,8 @@
   logic [31:0] snapshot_status;
   logic [ERROR_KINDS-1:0][15:0] snapshot_count;
   logic [31:0] read_word;
-
-  assign axi_bresp = RESPONSE_OKAY;
-  assign axi_rresp = RESPONSE_OKAY;
+  logic        write_mapped;
+  logic        read_mapped;
 
   // Write handshakes
   // AWREADY and WREADY stay low from their handshake until the response is taken, so one write at most is
@@ -138,6 +139,12 @@
     write_strobe <= axi_wstrb;
   end
 
+  // Write response
+  // The held address stays put while BVALID is high, so the response is decoded from it and needs no flop.
+  assign write_mapped = write_address == WORD_ENABLE_LO || write_address == WORD_ENABLE_HI ||
+                        (write_address >= WORD_ERROR_FIRST && write_address < WORD_ERROR_FIRST + 10'(ERROR_KINDS));
+  assign axi_bresp = (axi_bvalid && !write_mapped) ? RESPONSE_SLVERR : RESPONSE_OKAY;
+
   // Format enables
   // Bits of unassigned codes are masked on every write, so they stay 0.
   assign enable_write = write_execute & (write_address == WORD_ENABLE_LO || write_address == WORD_ENABLE_HI);
@@ -240,4 +247,11 @@
     axi_rdata <= read_word;
   end
 
+  // Read response
+  // As for writes, the read address is held while RVALID is high.
+  assign read_mapped = read_address == WORD_ENABLE_LO || read_address == WORD_ENABLE_HI ||
+                       read_address == WORD_SLOT_STATUS ||
+                       (read_address >= WORD_ERROR_FIRST && read_address < WORD_ERROR_FIRST + 10'(ERROR_KINDS));
+  assign axi_rresp = (axi_rvalid && !read_mapped) ? RESPONSE_SLVERR : RESPONSE_OKAY;
+
 endmodule
