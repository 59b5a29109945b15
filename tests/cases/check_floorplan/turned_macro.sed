# Turn the first mirrored SRAM of the placed lane back to R0, so its pins face away from the shared channel.
0,/fakeram_256x64 + FIXED \(( [0-9]* [0-9]* )\) FN ;/s//fakeram_256x64 + FIXED \1 N ;/
