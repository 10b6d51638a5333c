// Field table hashes

module field_hash (
  input  logic [31:0] key,
  output logic [7:0]  index0,
  output logic [7:0]  index1
);

  // Fold the key bytes
  assign index0 = key[7:0] ^ key[15:8] ^ key[23:16] ^ key[31:24];

  // Fold the key bytes, each rotated left by its byte number
  assign index1 = key[7:0] ^ {key[14:8], key[15]} ^ {key[21:16], key[23:22]} ^ {key[28:24], key[31:29]} ^ 8'h5a;

endmodule
