library (pteropod_fast) {
  cell ("pteropod") {
    pin("clk_core") {
      direction : input;
    }
    pin("lane0_data[0]") {
      direction : input;
    }
    pin("lane0_sync") {
      direction : input;
    }
    pin("pix_valid") {
      direction : output;
    }
    pin("scan_in[0]") {
      direction : input;
    }
  }
}
