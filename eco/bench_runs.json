{"files": [], "plusargs": []}
