// Shared parameters and types of the demodulator core.
package lapwing_pkg;

  localparam int CHANNELS = 4;
  localparam int MAX_SF = 10;
  localparam int MIN_SF = 7;
  localparam int RING_ADDRESS_BITS = 9;

  // FFT job, from the scheduler through dechirp, FFT and peak search
  typedef struct packed {
    logic        demod;         // 0 detection, 1 demodulation
    logic [4:0]  tag;           // context, or {channel, sf_index} for detection
    logic [1:0]  channel;
    logic [1:0]  sf_index;      // SF - 7
    logic        up_reference;  // dechirp with an upchirp (SFD symbols)
    logic [31:0] start;         // sample index of sample 0
    logic [23:0] start_frac;    // fraction of a sample, 2^-24
    logic [23:0] freq;          // signed, cycles per sample, 2^-24
    logic [23:0] drift;         // signed, samples per sample, 2^-24
  } job_t;

  // One complex FFT point
  typedef struct packed {
    logic signed [15:0] re;
    logic signed [15:0] im;
  } point_t;

endpackage
