// |Re| + |Im| of one product x[n] x*[n - 2,048] of 10-bit samples
module product_bound #(
  parameter int LIMIT = 741455
) (
  input  logic signed [9:0] a_re,
  input  logic signed [9:0] a_im,
  input  logic signed [9:0] b_re,
  input  logic signed [9:0] b_im
);

  logic signed [21:0] term_re;
  logic signed [21:0] term_im;
  logic        [21:0] magnitude_re;
  logic        [21:0] magnitude_im;

  assign term_re = 22'(a_re * b_re) + 22'(a_im * b_im);
  assign term_im = 22'(a_im * b_re) - 22'(a_re * b_im);
  assign magnitude_re = term_re < 0 ? -term_re : term_re;
  assign magnitude_im = term_im < 0 ? -term_im : term_im;

  always_comb begin
    assert (23'(magnitude_re) + 23'(magnitude_im) <= 23'(LIMIT));
  end

endmodule
