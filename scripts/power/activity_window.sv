module activity_window (
  input real workload_start_ns,
  input real workload_end_ns,
  input real passthrough_start_ns,
  input real passthrough_end_ns,
  input real blanking_start_ns,
  input real blanking_end_ns
);

  import "DPI-C" function void activity_window_edge(input int open);

  string test_name = "workload_3d";

  initial begin
    void'($value$plusargs("test=%s", test_name));
    case (test_name)
      "workload_3d": begin
        wait (workload_start_ns != 0.0);
        activity_window_edge(1);
        wait (workload_end_ns != 0.0);
        activity_window_edge(0);
      end
      "passthrough": begin
        wait (passthrough_start_ns != 0.0);
        activity_window_edge(1);
        wait (passthrough_end_ns != 0.0);
        activity_window_edge(0);
      end
      "blanking": begin
        wait (blanking_start_ns != 0.0);
        activity_window_edge(1);
        wait (blanking_end_ns != 0.0);
        activity_window_edge(0);
      end
      default: $display("ACTIVITY no window for test %s", test_name);
    endcase
  end

endmodule

bind memc_tb activity_window u_activity_window (
  .workload_start_ns(workload_start_ns),
  .workload_end_ns(workload_end_ns),
  .passthrough_start_ns(window_start_ns),
  .passthrough_end_ns(window_end_ns),
  .blanking_start_ns(blanking_start_ns),
  .blanking_end_ns(blanking_end_ns)
);
