LOCATE COMP "clk" SITE "N6";
LOCATE COMP "d" SITE "M6";
FREQUENCY PORT "clk" 100 MHZ;
FREQUENCY NET "late4" 100 MHZ;
