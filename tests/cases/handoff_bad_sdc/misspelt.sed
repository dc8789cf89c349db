/set write /s/wr_gray\*/wr_grey*/
