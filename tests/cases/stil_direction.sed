# stil_direction.sed : tdo declared an input
s/^  "tdo" Out;$/  "tdo" In;/
