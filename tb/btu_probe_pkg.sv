// Counts of ring bytes written and macro reads, kept by the ring macro model

package btu_probe_pkg;

  /* verilator lint_off PROCASSINIT */
  longint unsigned ring_bytes_written = 0;
  longint unsigned ring_macro_reads = 0;
  /* verilator lint_on PROCASSINIT */

endpackage
