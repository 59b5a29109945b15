// Whimbrel-MCI build parameters

package mci_pkg;

    // Lane count: 8 planned, 6 accepted if the design runs large
    localparam int LANES = 6;

    // Pass-through groups registered in each lane
    localparam int PT_REG_GROUPS = (LANES == 8) ? 3 : 4;

endpackage
