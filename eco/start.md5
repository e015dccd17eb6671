7b1d165c21f4b5e16a4f140cf823e530
