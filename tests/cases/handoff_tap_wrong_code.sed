# Give BIST_STATUS the code 1010, which selects BYPASS
/"name": "BIST_STATUS"/{n;s/"code": "1001"/"code": "1010"/}
