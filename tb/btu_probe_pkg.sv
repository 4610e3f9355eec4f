// Count of ring bytes written, kept by the ring macro model

package btu_probe_pkg;

  /* verilator lint_off PROCASSINIT */
  longint unsigned ring_bytes_written = 0;
  /* verilator lint_on PROCASSINIT */

endpackage
