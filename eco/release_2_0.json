{
 "generator": "scripts/eco_base_check.py record (make eco-base-record)",
 "release": "2.0",
 "klayout": "0.30.12",
 "levels": {
  "mir_engine": {
   "def": "build/flow/top/final/mir_engine.def",
   "def_sha256": "aa76096ab3040da2a58f2b0fd82cb0e46233e27d1722a367db70318fe5779093",
   "gds": "build/flow/top/final/mir_engine.gds",
   "gds_dbu_um": 0.001,
   "gds_top_cells": [
    "mir_engine"
   ],
   "gds_layer_count": 38,
   "gds_layers": {
    "1/0": {
     "name": "Activ",
     "shapes": 940,
     "references": 203484,
     "sha256": "95fbf3756c1aba37b7cd7473eec9fa9a3e2fcadbebcbdab7d02545dd4c792d90"
    },
    "5/0": {
     "name": "GatPoly",
     "shapes": 786,
     "references": 202563,
     "sha256": "f7e91767702cbbc42be735b0031d215b1e402d834c9cc23ecb36483a760fcafb"
    },
    "6/0": {
     "name": "Cont",
     "shapes": 7497,
     "references": 203488,
     "sha256": "9c73b0dcb7edcadcc5b75b545e354bea9bc0f7058f2054a1089ecf69cb812a66"
    },
    "8/0": {
     "name": "Metal1",
     "shapes": 4589,
     "references": 339683,
     "sha256": "82244d71f76282e1589465960df7e97bf1a21955995ab646aa4930c54f7d20c6"
    },
    "8/2": {
     "name": "Metal1.pin",
     "shapes": 2115,
     "references": 203350,
     "sha256": "8730926f5462f625bbf2116794352fc98655a77b209c29eb338c4ecae1220cd4"
    },
    "8/25": {
     "name": "Metal1.text",
     "shapes": 619,
     "references": 202650,
     "sha256": "779c5f8c2b398f20ccbfff1ee01be68f2eaba70f77637e8241c487eca786cb5a"
    },
    "8/29": {
     "name": "Metal1.res",
     "shapes": 2,
     "references": 33,
     "sha256": "68f2845d4c909280e7a66f7d5a7e555222169c9fc441c72bd222c7e4435b99a9"
    },
    "10/0": {
     "name": "Metal2",
     "shapes": 174502,
     "references": 255399,
     "sha256": "e945ac677af720e3bf960d022dde0717885a28c4680bc0c791701b2c78d2f2f2"
    },
    "10/2": {
     "name": "Metal2.pin",
     "shapes": 1025,
     "references": 166,
     "sha256": "227ed3f7255732ba23d0d24b02d168e7579cc899a6adbb21de68a0bb6c46887b"
    },
    "10/25": {
     "name": "Metal2.text",
     "shapes": 1001,
     "references": 145,
     "sha256": "5f167216759aa21e1893819b194a1234c44ffca4e23282fba24ee872e4c2f876"
    },
    "10/29": {
     "name": "Metal2.res",
     "shapes": 4,
     "references": 102,
     "sha256": "4ec03df285aa19c8f042dcff1b6373566e15311d00fa38f934f7eecf70f2a457"
    },
    "14/0": {
     "name": "pSD",
     "shapes": 419,
     "references": 203439,
     "sha256": "b3551f73bbe4abbdfb715f6cdfbf7308bd333185d7066b1c36212853a0478540"
    },
    "16/0": {
     "name": "DigiBnd",
     "shapes": 94,
     "references": 925,
     "sha256": "49d92a8eced4bb7f48de26edc3c8491ad5855e9787ce0edaef4f23729f600513"
    },
    "19/0": {
     "name": "Via1",
     "shapes": 208,
     "references": 136405,
     "sha256": "ef82f4a4a07ef0c3a1aa2e7c58c13f18c8512a0f65d19f7018bbac1a93839012"
    },
    "25/0": {
     "name": "SRAM",
     "shapes": 8,
     "references": 124,
     "sha256": "68ab509c2f17ee4e10873c16f8fa719999cbc3d363c5fc6e4855bdbb5e405cd3"
    },
    "29/0": {
     "name": "Via2",
     "shapes": 197,
     "references": 119149,
     "sha256": "93e64cff538b9db2d7681fd376eda8c3838f360011bfabe69efeced505b32e1a"
    },
    "30/0": {
     "name": "Metal3",
     "shapes": 93765,
     "references": 153835,
     "sha256": "d01739d76c57c704413ed70625c97ef4c2030a64f5da0dee7a755a32bb574733"
    },
    "30/2": {
     "name": "Metal3.pin",
     "shapes": 828,
     "references": 170,
     "sha256": "678f186f1f00d1e6da50c44e8c7527260fb3032ba3d8f838926592e0b8cc8dca"
    },
    "30/25": {
     "name": "Metal3.text",
     "shapes": 776,
     "references": 127,
     "sha256": "d729fbcb4ece8e13f0952559e09fe0431439c22b63adaa59fcf40e5b96c8eef6"
    },
    "30/29": {
     "name": "Metal3.res",
     "shapes": 4,
     "references": 97,
     "sha256": "c5588a47ef41ae633c943859c4625085a646db1dde22d6534481c59b86258611"
    },
    "31/0": {
     "name": "NWell",
     "shapes": 218,
     "references": 203475,
     "sha256": "52f02790bc6eae6259035597ac05705e86fbc1384696f5a18823c8431ef6bbca"
    },
    "49/0": {
     "name": "Via3",
     "shapes": 253,
     "references": 34688,
     "sha256": "18b9db614aa4432a64dca327324a9f8b871bc753964866d515fe034421fb7ddf"
    },
    "50/0": {
     "name": "Metal4",
     "shapes": 22923,
     "references": 66931,
     "sha256": "16a7e6f7166ac256e7dbc8e46aede16e997964827a19252476d6ff7b44639881"
    },
    "50/2": {
     "name": "Metal4.pin",
     "shapes": 515,
     "references": 12,
     "sha256": "16c3836408496c21e8918b08ef186ff7c0c467f142a583ff47256387e3df72e1"
    },
    "50/25": {
     "name": "Metal4.text",
     "shapes": 515,
     "references": 12,
     "sha256": "0ea54a5b3b8b12650e82ff6097140fa01d56cca7fd71f65d47d6372a5238e257"
    },
    "63/0": {
     "name": "TEXT",
     "shapes": 44,
     "references": 856,
     "sha256": "5a50b5e82fc6f15cf19a456913a9ef9f7b644b025fefa71ba1309f74f27f60b9"
    },
    "66/0": {
     "name": "Via4",
     "shapes": 129,
     "references": 32247,
     "sha256": "b9df14284517d1624b1009714d742cf182b8f437a2aa20ccbc7829d2fc5b9072"
    },
    "67/0": {
     "name": "Metal5",
     "shapes": 26338,
     "references": 45035,
     "sha256": "d6f510508c681288b67c9ef01be51c65cd9fa0f2d0da7fa8ce8a870e51b6ea99"
    },
    "99/31": {
     "name": "Recog.diode",
     "shapes": 4,
     "references": 688,
     "sha256": "2b9e9d8fe2de5bb474fcf24b280757dcfc3c3f24eff12020fafc715be3076aa0"
    },
    "125/0": {
     "name": "TopVia1",
     "shapes": 10,
     "references": 12792,
     "sha256": "1ac73fee71dd97d2983237f09bae2e855b24db82ec96e0d65a40b11a8c3f7f19"
    },
    "126/0": {
     "name": "TopMetal1",
     "shapes": 674,
     "references": 16655,
     "sha256": "bd209ac4866f5949657c5d983b98e704179f69b19f2f66542307748dc5281c23"
    },
    "126/2": {
     "name": "TopMetal1.pin",
     "shapes": 27,
     "references": 4,
     "sha256": "ff1841fa489e177fe9467de330d041b7419571e7a3a431e770a5d31b3e4c087e"
    },
    "126/25": {
     "name": "TopMetal1.text",
     "shapes": 2,
     "references": 4,
     "sha256": "90e1aa46bf317785139dc2ef79201d4db91ce644fa1a328a7db2ad16fde56897"
    },
    "133/0": {
     "name": "TopVia2",
     "shapes": 3,
     "references": 3863,
     "sha256": "065a392ed9943768d36a7b22aedec081b2d93b64d66529c472819dd13d5323b7"
    },
    "134/0": {
     "name": "TopMetal2",
     "shapes": 270,
     "references": 3863,
     "sha256": "607e0c1c6f50c8dfb96c06492d8e9b8e5eb51ab5014d9c2cd7009cd7bc4e8e79"
    },
    "134/2": {
     "name": "TopMetal2.pin",
     "shapes": 201,
     "references": 0,
     "sha256": "ca1eefa956d8ca9a2d4282cc58114d0e46038bd9ba73242f80c3d842461bfb5e"
    },
    "134/25": {
     "name": "TopMetal2.text",
     "shapes": 2,
     "references": 0,
     "sha256": "6f3c9b28f91884a43afac941d1f1334e9e03d6b568f9b3eb47d358dea218f341"
    },
    "189/4": {
     "name": "prBoundary",
     "shapes": 112,
     "references": 202588,
     "sha256": "7425ad9b641fa5b79f071def74101132fa48eb232000360d1a8409bfd3250fdf"
    }
   }
  },
  "mir_lane": {
   "def": "build/flow/lane/final/mir_lane.def",
   "def_sha256": "00765499e0a864b6ad297e39e6890757732a29356096539c0ab3c086f4edd2ad",
   "gds": "build/flow/lane/final/mir_lane.gds",
   "gds_dbu_um": 0.001,
   "gds_top_cells": [
    "mir_lane"
   ],
   "gds_layer_count": 34,
   "gds_layers": {
    "1/0": {
     "name": "Activ",
     "shapes": 464,
     "references": 49852,
     "sha256": "00f9cc2f06de928381c48d5dc713a25397f99533c759b0d5a4386a7249f7c88d"
    },
    "5/0": {
     "name": "GatPoly",
     "shapes": 406,
     "references": 49575,
     "sha256": "5e1db429b5d85ab91a70e90f987cb7cc18a237ce0d0f87f8425da256c98cef3f"
    },
    "6/0": {
     "name": "Cont",
     "shapes": 3494,
     "references": 49853,
     "sha256": "aa441e24931f8833fabc5c7f7b4136f5f37280ffb963ad173887be9508566a1d"
    },
    "8/0": {
     "name": "Metal1",
     "shapes": 1144,
     "references": 90890,
     "sha256": "f3feb549a2dda0fe88b922e2fc733aaed5a51fb9ed7216dbd36aee9361667cb0"
    },
    "8/2": {
     "name": "Metal1.pin",
     "shapes": 599,
     "references": 49778,
     "sha256": "156f43a30555c52eaa1da557f324bf0f3c5b4f208a3bda51faa82a009a176867"
    },
    "8/25": {
     "name": "Metal1.text",
     "shapes": 276,
     "references": 49334,
     "sha256": "5d5be55159918375a01af63045b887fb90ff444a32cb9770aa9204d267c410ff"
    },
    "8/29": {
     "name": "Metal1.res",
     "shapes": 1,
     "references": 17,
     "sha256": "fddd4bd6863332bc5f589c3f166354f7ae6db661f47e9681d84eb5046b91901b"
    },
    "10/0": {
     "name": "Metal2",
     "shapes": 55670,
     "references": 76712,
     "sha256": "7607c77545cc2db2b93d8fa550175630c904e55877222a4b0f1d46600c1831d7"
    },
    "10/2": {
     "name": "Metal2.pin",
     "shapes": 561,
     "references": 104,
     "sha256": "2b31684f97c0c1680cb56c1881ee23b3cb2725d7343654dacdb184de3629996c"
    },
    "10/25": {
     "name": "Metal2.text",
     "shapes": 545,
     "references": 89,
     "sha256": "73c96bfa9fef960ae53749c87009640642bab9d20599f1e18d42f8035b122b1b"
    },
    "10/29": {
     "name": "Metal2.res",
     "shapes": 2,
     "references": 58,
     "sha256": "e44c268e2f1276a5414db7739aa1e8f66618447dbb93c97b7725d451c6f49734"
    },
    "14/0": {
     "name": "pSD",
     "shapes": 205,
     "references": 49830,
     "sha256": "86f15c149ec47acf2fe9cceda61ddbb8386664fcaf36490674a34689fc6df9e4"
    },
    "16/0": {
     "name": "DigiBnd",
     "shapes": 48,
     "references": 560,
     "sha256": "db443539cc941d814ae5589b5fda93c30c980e4b795a26e4e963b52ec6d14b9d"
    },
    "19/0": {
     "name": "Via1",
     "shapes": 123,
     "references": 41156,
     "sha256": "c970f1512f589af149600a8717a7209b4d8db6e9f29c3eb4f90fc720dc96742b"
    },
    "25/0": {
     "name": "SRAM",
     "shapes": 4,
     "references": 67,
     "sha256": "a5679410922e8d26056dfe6117c6c28b711dddc507f20b887b4b6434cfc935fc"
    },
    "29/0": {
     "name": "Via2",
     "shapes": 113,
     "references": 35650,
     "sha256": "1dbae0e486956beec4c09eda8d573fb7d2f7c3d373b60a83af4a9ab5659f0779"
    },
    "30/0": {
     "name": "Metal3",
     "shapes": 27201,
     "references": 43679,
     "sha256": "b39a5f1e9e7557d3b328ed85e9bb9eb3998ecdb7fb38760260af51490e9f848b"
    },
    "30/2": {
     "name": "Metal3.pin",
     "shapes": 290,
     "references": 94,
     "sha256": "bfc99864de46df0e9680d8646c1b151487c2499218cd70aa372593dc1e622406"
    },
    "30/25": {
     "name": "Metal3.text",
     "shapes": 286,
     "references": 80,
     "sha256": "3f1a594f66a5361d000b267889d608eaf5bea86d5a40eb384efcb08d1576e0be"
    },
    "30/29": {
     "name": "Metal3.res",
     "shapes": 2,
     "references": 57,
     "sha256": "a43e1a0a0edb0e212daff8c791a6917e39515fccfcbab79d51114bb956db7798"
    },
    "31/0": {
     "name": "NWell",
     "shapes": 104,
     "references": 49848,
     "sha256": "a62ed55ee1132a69bdcd7e0deefcabc1404e768464e61870b1f6ef96c6ef8cb4"
    },
    "49/0": {
     "name": "Via3",
     "shapes": 206,
     "references": 8029,
     "sha256": "82a5b317590c0034615cb9160a413e909da3aa8fdfae6065bf1d302b4241bf1f"
    },
    "50/0": {
     "name": "Metal4",
     "shapes": 5138,
     "references": 14433,
     "sha256": "705032fa886137cdf1d49da69ed441cd5e6192b4e5bcff81665842c9ddd7ce28"
    },
    "50/2": {
     "name": "Metal4.pin",
     "shapes": 213,
     "references": 4,
     "sha256": "6c3a9ad6695477772f1be8f407755bc8485057c1e7aba4bae3b9efc8c532cbab"
    },
    "50/25": {
     "name": "Metal4.text",
     "shapes": 213,
     "references": 4,
     "sha256": "3d62919b62bd7f77d79e69ad4736a80d11d984cc31fc564830864455ef10f82a"
    },
    "63/0": {
     "name": "TEXT",
     "shapes": 15,
     "references": 198,
     "sha256": "4eae64b0fb0730b6f5cfdde1f9bd67361956e115020a281b55496be8245f983f"
    },
    "66/0": {
     "name": "Via4",
     "shapes": 94,
     "references": 6404,
     "sha256": "a2e8d5ecf141aedb1c82d613e69f05be01be5d566a146d41a15ec35419c270e0"
    },
    "67/0": {
     "name": "Metal5",
     "shapes": 4180,
     "references": 9115,
     "sha256": "06f66189fc76c4f4e81787f8e6dec3d7bade3293756b7db99e9e273b13bc0772"
    },
    "99/31": {
     "name": "Recog.diode",
     "shapes": 2,
     "references": 109,
     "sha256": "ac0a952bd4d396bd65483dee3d743424d3730887eaa41d98323494d965812f54"
    },
    "125/0": {
     "name": "TopVia1",
     "shapes": 4,
     "references": 2711,
     "sha256": "0ed44db74102ba1c2979aea530ece583dbe2ae1b0b8e453f40f7c3ace3a44e2e"
    },
    "126/0": {
     "name": "TopMetal1",
     "shapes": 56,
     "references": 2711,
     "sha256": "7a3b93c03a318931f2e3f89ad40681a47dac49dc31c8b6f3bf6c0ce132e461d8"
    },
    "126/2": {
     "name": "TopMetal1.pin",
     "shapes": 27,
     "references": 0,
     "sha256": "311bbbe4ef84c3f47976611d038d3e60cedb353f705724fd948ffc1f05916486"
    },
    "126/25": {
     "name": "TopMetal1.text",
     "shapes": 2,
     "references": 0,
     "sha256": "391cb9fa81872d181588bb880a483eb97bb676c2ceee7e8fa943f9199fbad16e"
    },
    "189/4": {
     "name": "prBoundary",
     "shapes": 51,
     "references": 49303,
     "sha256": "f0af2cacb1703a1718feb2f88907cf821a2811c47a4a17d9a53e05c8a7438381"
    }
   }
  }
 }
}
