// Directory slice parameters

package dir_pkg;

  // Pending entries per bank, chosen from the bank's synthesized size
  localparam int PENDING_ENTRIES = 22;

endpackage
