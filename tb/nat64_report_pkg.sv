// Bayou-NAT testbench error report
package nat64_report_pkg;

  int error_count = 0;
  int error_limit = 20;

  // Count and print one failed check
  function automatic void report_error(string message);
    error_count++;
    $display("[%0t] ERROR %s", $time, message);
  endfunction

endpackage
