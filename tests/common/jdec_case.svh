// included after jdec_bench.svh by a bench that compares the beats with the model, which declares EXPECT_DEPTH

logic [67:0] expect_beats [EXPECT_DEPTH];
int expect_count;

// a case folder's register writes, stream and expected beats
task automatic read_case(input string folder, input string kind);
  read_meta(folder, kind);
  expect_count = meta[2];
  if (expect_count > EXPECT_DEPTH || stream_count > STREAM_DEPTH) begin
    fail($sformatf("the %s is larger than the bench's arrays", kind));
  end
  $readmemh({folder, "axil.mem"}, axil_words);
  $readmemh({folder, "stream.mem"}, stream_beats);
  $readmemh({folder, "expect.mem"}, expect_beats);
endtask
