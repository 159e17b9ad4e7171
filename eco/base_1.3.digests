flow/final.def sha256 4051d5031013b830023fdf19208c80c87482ae295c2223981416bdd98ac86da6
flow/final.v sha256 cd146ee9e3462d061481d4ee795acd670144abcfc67a30e86056097bc8661092
flow/final.gds gds-undated f4461c51a55accc24beaa8d8ebbd46b7db91c8727a416b4bc5f3ef01a9d5b8b6
quad/final.def sha256 b113494fc3ac86d4aea132634fd084f62a9586f598312b497119e3c15d4f1ac6
quad/final.v sha256 70502583727677025e9b4ca9518ef750d9bdbd02a183e5a0209204e1053eb10d
quad/final.gds gds-undated bf64c2782dc4c47bd2f44ece2ffb676e6a46c3cd8aeb77ad93cd808ba829be49
