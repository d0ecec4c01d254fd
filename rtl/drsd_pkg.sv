// Shared sizes of the discovery reference signal detector.
package drsd_pkg;

  localparam int LANES = 3;              // correlator lanes, 3 to 6
  localparam int CARRIERS = 4;
  localparam int ANTENNAS = 4;
  localparam int PSS_LENGTH = 128;
  localparam int HISTORY_DEPTH = 1024;   // samples per carrier
  localparam int SKIP_LIMIT = 300;       // backlog in samples beyond which a set is skipped
  localparam int LOAD_LATE_LIMIT = 1008; // oldest sample distance a job may still load
  localparam int SUBFRAME_SAMPLES = 1920;

endpackage
