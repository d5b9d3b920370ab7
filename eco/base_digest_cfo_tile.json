{
 "generated": "by scripts/base_digest.py from build/cfo_tile/final.def and build/cfo_tile/final.gds",
 "top": "cfo_tile",
 "cells": 76913,
 "places": "a5fa3139e788530f",
 "masters": {
  "AND2x2_ASAP7_75t_L": [
   1124,
   "9b437c405ce0b0ba"
  ],
  "AND2x4_ASAP7_75t_L": [
   15,
   "7c3857213b40130c"
  ],
  "AND2x6_ASAP7_75t_L": [
   3,
   "6eadb7788c660e17"
  ],
  "AND3x1_ASAP7_75t_L": [
   166,
   "a98af45b1fb06f01"
  ],
  "AND3x2_ASAP7_75t_L": [
   2,
   "3060d000a2e01544"
  ],
  "AND4x1_ASAP7_75t_L": [
   18,
   "f22123c46a60db57"
  ],
  "AND5x1_ASAP7_75t_L": [
   15,
   "ae991026d0517264"
  ],
  "AO211x2_ASAP7_75t_L": [
   2,
   "c595c574b4b02910"
  ],
  "AO21x1_ASAP7_75t_L": [
   1030,
   "531f7caa8efd7207"
  ],
  "AO21x2_ASAP7_75t_L": [
   48,
   "6e224f813900d934"
  ],
  "AO221x1_ASAP7_75t_L": [
   338,
   "b8aa7441459b2bfd"
  ],
  "AO222x2_ASAP7_75t_L": [
   550,
   "446b3fc826fe6e54"
  ],
  "AO22x1_ASAP7_75t_L": [
   112,
   "0f034e05a1e4885f"
  ],
  "AO22x2_ASAP7_75t_L": [
   10,
   "368ed2182838fd4d"
  ],
  "AO32x1_ASAP7_75t_L": [
   1264,
   "a68a5bc9d85a8240"
  ],
  "AO32x2_ASAP7_75t_L": [
   32,
   "5549a827c61c8194"
  ],
  "AO331x1_ASAP7_75t_L": [
   157,
   "c07f66f543b9bc9e"
  ],
  "AO331x2_ASAP7_75t_L": [
   3,
   "f06da9254d01768c"
  ],
  "AO332x1_ASAP7_75t_L": [
   144,
   "adb20db54df51145"
  ],
  "AO33x2_ASAP7_75t_L": [
   44,
   "47efc6682c97976f"
  ],
  "AOI211x1_ASAP7_75t_L": [
   10,
   "5ca5280cadf05973"
  ],
  "AOI21x1_ASAP7_75t_L": [
   298,
   "d7b6c18d3dd0285a"
  ],
  "AOI221x1_ASAP7_75t_L": [
   8,
   "1f463f0bea8270c9"
  ],
  "AOI22x1_ASAP7_75t_L": [
   140,
   "1b4fb5474eabb916"
  ],
  "BUFx12f_ASAP7_75t_L": [
   44,
   "0ea01652f7cc5cca"
  ],
  "BUFx16f_ASAP7_75t_L": [
   6,
   "e53d05f8634e7cd2"
  ],
  "BUFx24_ASAP7_75t_L": [
   4,
   "e418e3b3f6ee5756"
  ],
  "BUFx2_ASAP7_75t_L": [
   446,
   "b383925a16a4ae7c"
  ],
  "BUFx3_ASAP7_75t_L": [
   59,
   "8b9a56adb63ca91a"
  ],
  "BUFx4_ASAP7_75t_L": [
   45,
   "b5313fe084e4527a"
  ],
  "BUFx4f_ASAP7_75t_L": [
   1,
   "76494c042ab8c0df"
  ],
  "BUFx5_ASAP7_75t_L": [
   6,
   "803fb06bd1defd3f"
  ],
  "BUFx6f_ASAP7_75t_L": [
   17,
   "47b1f6ee6e3ce567"
  ],
  "FAx1_ASAP7_75t_L": [
   1554,
   "ad5c2a8d894cdf0f"
  ],
  "FILLER_ASAP7_75t_L": [
   50585,
   "1be29370c4cee6b0"
  ],
  "FILLERxp5_ASAP7_75t_L": [
   5825,
   "b2d8532a95beb729"
  ],
  "HB3xp67_ASAP7_75t_L": [
   58,
   "3e1e611b7aef9891"
  ],
  "HB4xp67_ASAP7_75t_L": [
   135,
   "04e97ee0886fcc9b"
  ],
  "ICGx2_ASAP7_75t_L": [
   2,
   "98e0c38bb9df8e3d"
  ],
  "ICGx3_ASAP7_75t_L": [
   3,
   "b6527c5ee0dc4e9b"
  ],
  "ICGx4_ASAP7_75t_L": [
   1,
   "6f36d02215139ad2"
  ],
  "ICGx8DC_ASAP7_75t_L": [
   2,
   "f4484bfe2f9b646d"
  ],
  "INVx1_ASAP7_75t_L": [
   3653,
   "972fc22fd7cc3b60"
  ],
  "INVx2_ASAP7_75t_L": [
   414,
   "8044c72d0217bce6"
  ],
  "INVx3_ASAP7_75t_L": [
   89,
   "f0c0d4d24c75f795"
  ],
  "INVx4_ASAP7_75t_L": [
   42,
   "a4b142fd200a631a"
  ],
  "INVx5_ASAP7_75t_L": [
   9,
   "4c5b41e28312d85b"
  ],
  "INVx6_ASAP7_75t_L": [
   5,
   "9b3844b3aa63b73b"
  ],
  "INVx8_ASAP7_75t_L": [
   1,
   "9cfa0bef52518f11"
  ],
  "MAJx2_ASAP7_75t_L": [
   321,
   "fab5d7dcaad86326"
  ],
  "NAND2x1_ASAP7_75t_L": [
   487,
   "fc39f87f145e8fa2"
  ],
  "NAND2x2_ASAP7_75t_L": [
   1,
   "7b83b83e3c629ddf"
  ],
  "NAND3x1_ASAP7_75t_L": [
   2,
   "7d21753e8ad82940"
  ],
  "NOR2x1_ASAP7_75t_L": [
   416,
   "3679bdb4b2ab0f12"
  ],
  "NOR2x2_ASAP7_75t_L": [
   1,
   "cdb174acc024ccb6"
  ],
  "OA211x2_ASAP7_75t_L": [
   214,
   "8f8ec65c257e2cc8"
  ],
  "OA21x2_ASAP7_75t_L": [
   325,
   "cbb735635ccb4917"
  ],
  "OA222x2_ASAP7_75t_L": [
   708,
   "06f37021989b346a"
  ],
  "OA22x2_ASAP7_75t_L": [
   104,
   "0795a4272fed2d8e"
  ],
  "OA331x1_ASAP7_75t_L": [
   162,
   "fc18671447e00ef4"
  ],
  "OA331x2_ASAP7_75t_L": [
   2,
   "c4d04198e1f578d6"
  ],
  "OA332x1_ASAP7_75t_L": [
   162,
   "d1255d7f4ce0586b"
  ],
  "OA332x2_ASAP7_75t_L": [
   2,
   "5bb6146872e7c551"
  ],
  "OA33x2_ASAP7_75t_L": [
   69,
   "c663067a74c90911"
  ],
  "OAI21x1_ASAP7_75t_L": [
   288,
   "b9665a728b22a1a3"
  ],
  "OAI22x1_ASAP7_75t_L": [
   50,
   "abd679e65f715462"
  ],
  "OR2x2_ASAP7_75t_L": [
   1004,
   "dc756e86ea7bd428"
  ],
  "OR2x4_ASAP7_75t_L": [
   7,
   "ef6c46fc79f7796a"
  ],
  "OR2x6_ASAP7_75t_L": [
   5,
   "32404eb06e12d0d5"
  ],
  "OR3x1_ASAP7_75t_L": [
   166,
   "5a06ff3695587d6e"
  ],
  "OR4x1_ASAP7_75t_L": [
   36,
   "30b90bf9b6bffa8b"
  ],
  "OR5x1_ASAP7_75t_L": [
   21,
   "4e774a7afa9b7556"
  ],
  "SDFHx1_ASAP7_75t_L": [
   1276,
   "92ddd950bbfdf849"
  ],
  "SDFHx2_ASAP7_75t_L": [
   183,
   "c87aa7b622b60ae9"
  ],
  "SDFHx3_ASAP7_75t_L": [
   30,
   "6ec3ba90018f0f6f"
  ],
  "SDFHx4_ASAP7_75t_L": [
   71,
   "d80779ccf0a463a7"
  ],
  "TAPCELL_ASAP7_75t_L": [
   966,
   "4a13683c18227979"
  ],
  "TIEHIx1_ASAP7_75t_L": [
   25,
   "355401e9d5871d92"
  ],
  "TIELOx1_ASAP7_75t_L": [
   26,
   "fb5151d798a7ff5a"
  ],
  "XNOR2x1_ASAP7_75t_L": [
   265,
   "53d69c1973b7817b"
  ],
  "XNOR2x2_ASAP7_75t_L": [
   234,
   "ee41f5f1b7bfae26"
  ],
  "XOR2x1_ASAP7_75t_L": [
   351,
   "ec5929d005913215"
  ],
  "XOR2x2_ASAP7_75t_L": [
   394,
   "64fbd14599a84b80"
  ]
 },
 "base_layers": {
  "Active 11/0": "029591f13cc95220",
  "BOUNDARY 100/0": "99c7b2ef0505737d",
  "Die 235/0": "5d1a4a534902345f",
  "GCut 10/0": "f796610d89d50fd9",
  "Gate 7/0": "37c912827719489d",
  "LIG 16/0": "6c21dc6d28c8ad42",
  "LISD 17/0": "57828798f6a7eafe",
  "LVT 98/0": "99c7b2ef0505737d",
  "Nselect 12/0": "310acf2c0b92a3c1",
  "P_SUB 3/251": "e98c099cfb504a81",
  "Pselect 13/0": "edcf6ae8b1135542",
  "SDT 88/0": "83afc4ecaff0e8e5",
  "V0 18/0": "73abbf223e688420",
  "fin 2/0": "bcad1235a0eef13c",
  "well 1/0": "d889ae53d881ddeb",
  "well 1/251": "c01e0c0cd94b0553"
 }
}
