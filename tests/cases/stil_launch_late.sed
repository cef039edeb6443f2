# stil_launch_late.sed : the fill inputs launched 400 ps after the launch edge, past their 380 ps budget
s/^      "launch_fill" { 01 { '618ps' D\/U; } }$/      "launch_fill" { 01 { '638ps' D\/U; } }/
