// Counts of ring bytes written and macro reads, kept by the ring macro model,
// and whether a power-up state was set

package btu_probe_pkg;

  /* verilator lint_off PROCASSINIT */
  longint unsigned ring_bytes_written = 0;
  longint unsigned ring_macro_reads = 0;
  bit              configured_state_set = 1'b0;
  /* verilator lint_on PROCASSINIT */

endpackage
