# clocks
LOCATE COMP "clk_a" SITE "A9";
IOBUF PORT "clk_a" IO_TYPE=LVCMOS33;
FREQUENCY PORT "clk_a" 250 MHZ;
LOCATE COMP "clk_b" SITE "C10";
IOBUF PORT "clk_b" IO_TYPE=LVCMOS33;
FREQUENCY PORT "clk_b" 200 MHZ;

# inputs
LOCATE COMP "a[0]" SITE "C9";
IOBUF PORT "a[0]" IO_TYPE=LVCMOS33;
LOCATE COMP "a[1]" SITE "D10";
IOBUF PORT "a[1]" IO_TYPE=LVCMOS33;
LOCATE COMP "a[2]" SITE "E10";
IOBUF PORT "a[2]" IO_TYPE=LVCMOS33;
LOCATE COMP "a[3]" SITE "B9";
IOBUF PORT "a[3]" IO_TYPE=LVCMOS33;
LOCATE COMP "a[4]" SITE "D9";
IOBUF PORT "a[4]" IO_TYPE=LVCMOS33;
LOCATE COMP "a[5]" SITE "E9";
IOBUF PORT "a[5]" IO_TYPE=LVCMOS33;
LOCATE COMP "a[6]" SITE "E6";
IOBUF PORT "a[6]" IO_TYPE=LVCMOS33;
LOCATE COMP "a[7]" SITE "D6";
IOBUF PORT "a[7]" IO_TYPE=LVCMOS33;
LOCATE COMP "b[0]" SITE "E7";
IOBUF PORT "b[0]" IO_TYPE=LVCMOS33;
LOCATE COMP "b[1]" SITE "D7";
IOBUF PORT "b[1]" IO_TYPE=LVCMOS33;
LOCATE COMP "b[2]" SITE "C6";
IOBUF PORT "b[2]" IO_TYPE=LVCMOS33;
LOCATE COMP "b[3]" SITE "C7";
IOBUF PORT "b[3]" IO_TYPE=LVCMOS33;
LOCATE COMP "b[4]" SITE "E8";
IOBUF PORT "b[4]" IO_TYPE=LVCMOS33;
LOCATE COMP "b[5]" SITE "D8";
IOBUF PORT "b[5]" IO_TYPE=LVCMOS33;
LOCATE COMP "b[6]" SITE "C8";
IOBUF PORT "b[6]" IO_TYPE=LVCMOS33;
LOCATE COMP "b[7]" SITE "B8";
IOBUF PORT "b[7]" IO_TYPE=LVCMOS33;

# outputs
LOCATE COMP "sum[0]" SITE "A7";
IOBUF PORT "sum[0]" IO_TYPE=LVCMOS33;
LOCATE COMP "sum[1]" SITE "A8";
IOBUF PORT "sum[1]" IO_TYPE=LVCMOS33;
LOCATE COMP "sum[2]" SITE "B10";
IOBUF PORT "sum[2]" IO_TYPE=LVCMOS33;
LOCATE COMP "sum[3]" SITE "A10";
IOBUF PORT "sum[3]" IO_TYPE=LVCMOS33;
LOCATE COMP "sum[4]" SITE "A11";
IOBUF PORT "sum[4]" IO_TYPE=LVCMOS33;
LOCATE COMP "sum[5]" SITE "B11";
IOBUF PORT "sum[5]" IO_TYPE=LVCMOS33;
LOCATE COMP "sum[6]" SITE "D11";
IOBUF PORT "sum[6]" IO_TYPE=LVCMOS33;
LOCATE COMP "sum[7]" SITE "E11";
IOBUF PORT "sum[7]" IO_TYPE=LVCMOS33;
LOCATE COMP "sum[8]" SITE "B12";
IOBUF PORT "sum[8]" IO_TYPE=LVCMOS33;
LOCATE COMP "folded[0]" SITE "C12";
IOBUF PORT "folded[0]" IO_TYPE=LVCMOS33;
LOCATE COMP "folded[1]" SITE "D12";
IOBUF PORT "folded[1]" IO_TYPE=LVCMOS33;
LOCATE COMP "folded[2]" SITE "E12";
IOBUF PORT "folded[2]" IO_TYPE=LVCMOS33;
LOCATE COMP "folded[3]" SITE "A12";
IOBUF PORT "folded[3]" IO_TYPE=LVCMOS33;
