// ----------------------------------------------------------------------------
// product_align.v  Product aligned to the upper digit of the maximum
// ----------------------------------------------------------------------------

// Exponents are split into an upper digit (bits 4:2) and a lower digit (bits
// 1:0). The product arrives shifted left by its own lower digit and is moved
// here by whole upper digits only, which leaves it scaled by 2^max_lower
// against the product aligned to the full maximum. Clearing the bits below
// that scale (lower_mask) makes the truncation exact, and the lane divides
// the sum by the same power of two. A negative product leaves as the ones' complement of its
// magnitude, and the lane adds the missing ones from the count of negative
// products.
module product_align (
  input  wire [10:0] product,
  input  wire [2:0]  exponent_upper,
  input  wire        negative,
  input  wire [2:0]  max_upper,
  input  wire [2:0]  lower_mask,
  output wire [26:0] aligned
);

  wire [2:0]  upper_distance;
  wire [26:0] shifted;

  assign upper_distance = max_upper - exponent_upper;
  assign shifted        = {product, 16'b0} >> {upper_distance, 2'b00};
  assign aligned        = {shifted[26:3], shifted[2:0] & lower_mask} ^ {27{negative}};

endmodule
