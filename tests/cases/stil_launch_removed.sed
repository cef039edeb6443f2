# stil_launch_removed.sed : the launch values of the first transition capture dropped
0,/^    "launch_inputs"=/{
/^    "launch_inputs"=/d
}
