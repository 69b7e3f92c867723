// Fault for the four-state check: cluster 3's ready turns unknown in mid-traffic
module xprop_unknown_ready;

    initial begin
        #600;
        force xprop_tb.dut.cluster3_req_ready = 1'bx;
    end

endmodule
