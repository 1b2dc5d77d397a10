96e4706b021e60ddeba3536c0b15e15c0c16438967498579bbbdcc9812346853  build/rpe_top/final/rpe_top.def
31cca1fd6538fb5ced9a7c0a70f3f1778ed5817cf3924dd5d4c1e00be656252f  build/rpe_top/final/rpe_top.gds
c519eb0a832dd7793354cbac0af5ee19e5cb084381ca5b6c1e97ace6ae67c7c7  build/rpe_part/final/rpe_part.gds
eceaab43cd55c0f1b822e07d029206ddc4673d6c630795beacc77d098408d910  build/rpe_part/final/rpe_part.def
1478c57b28ffbe13a0dda03334500fb3c81e1d167c741a1b77a97dc917e21bce  build/rpe_part/views/rpe_part.lef
b721974ec044ab77ecf83b8394ced2243bee1a052a86a4b7b6e2785f54edf60d  build/rpe_part/views/rpe_part_SS.lib
b0bbaf998d665559f1324c0c484da27ee582333ab58b9a551ce2aa15031725e9  build/rpe_part/views/rpe_part_TT.lib
ea7112a9ba22ab36c403c3eca1ef14501cdf07fd8ee6f2aa52d212a375711261  build/rpe_part/views/rpe_part_FF.lib
