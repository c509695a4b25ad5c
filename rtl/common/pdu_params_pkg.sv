package pdu_params_pkg;

    // window depth in rounds, the sizing parameter (legal 2 to 5)
    localparam int WINDOW_ROUNDS = 5;

endpackage
