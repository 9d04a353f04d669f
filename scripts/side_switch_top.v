// Top of the proof in scripts/side_switch.tcl; the enumerator's other ports are left free.
module side_switch_top;
  parameter BAD = 0;
  wire side_switch;
  wire active;
  wire side;
  wire [5:0] remaining;
  mmt_enumerator u_enumerator (.side_switch(side_switch), .active(active), .side(side), .remaining(remaining));
  side_switch_check #(.BAD(BAD)) u_check (.side_switch(side_switch), .active(active), .side(side), .remaining(remaining));
endmodule
