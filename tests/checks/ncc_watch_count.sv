`timescale 1ns / 1ps

// Where the bound watchers run
//
// A netlist of the top keeps the kit's cells and the SRAMs under their
// instance names, but not the RTL modules that synthesis flattens. The
// watchers bound to those modules then elaborate nothing, and each watcher
// file reports its count against the marker below.

package ncc_watch_count_pkg;

  timeunit 1ns;
  timeprecision 1ps;

  int rtl_markers = 0;

  function automatic bit rtl_top();
    return rtl_markers > 0;
  endfunction

  function automatic string where();
    return rtl_top() ? "the RTL" : "a netlist of the top";
  endfunction

endpackage

// Bound to the reset synchronizers, which only the top's RTL has as modules
module ncc_rtl_marker;
  initial
    ncc_watch_count_pkg::rtl_markers++;
endmodule

bind ncc_reset_sync ncc_rtl_marker u_rtl_marker ();
